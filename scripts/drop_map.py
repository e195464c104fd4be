# Static drop map from the sign-off's ir/NET.voltage.csv: the worst drop of the cell supply
# pins in each 2 um square, from white (none) to dark red (the worst on the die)
# (python3 scripts/drop_map.py VOLTAGE_CSV SUPPLY_V PNG [PIXELS_PER_UM])
import csv
import struct
import sys
import zlib

SQUARE_UM = 2.0

path, supply, png = sys.argv[1], float(sys.argv[2]), sys.argv[3]
scale = float(sys.argv[4]) if len(sys.argv) > 4 else 4.0

worst = {}
with open(path) as table:
    for row in csv.DictReader(table):
        drop = abs(supply - float(row["Voltage"])) if supply else abs(float(row["Voltage"]))
        key = (int(float(row["X location"]) / SQUARE_UM), int(float(row["Y location"]) / SQUARE_UM))
        worst[key] = max(worst.get(key, 0.0), drop)
if not worst:
    raise SystemExit(f"no pins in {path}")

columns = max(x for x, _ in worst) + 1
rows = max(y for _, y in worst) + 1
peak = max(worst.values())
step = max(1, int(SQUARE_UM * scale))
width, height = columns * step, rows * step
pixels = [bytearray(b"\xff" * 3 * width) for _ in range(height)]
for (x, y), drop in worst.items():
    level = drop / peak if peak else 0.0
    rgb = bytes((int(255 - 115 * level), int(255 * (1 - level)), int(255 * (1 - level))))
    for line in range((rows - 1 - y) * step, (rows - y) * step):
        pixels[line][3 * x * step:3 * (x + 1) * step] = rgb * step

raw = b"".join(b"\x00" + bytes(line) for line in pixels)
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
with open(png, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
              + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"{path}: worst drop {peak * 1000:.2f} mV over {len(worst)} squares of {SQUARE_UM} um")
