#!/usr/bin/env python3
"""Compare two GDS files record by record, apart from their time stamps.

Usage: gds_compare.py A.gds B.gds

BGNLIB and BGNSTR records hold nothing but the modification and access times (twelve
2-byte fields), so they are counted but not judged. Every other record must be equal in
type and content, and both files must have the same records. Exit status 0 if so, 1 if
any other record differs or a file cannot be read as GDS, 2 on a wrong command line.
"""
import struct
import sys

TIME_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}
ENDLIB = 0x04


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f"{path}: record header cut at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise SystemExit(f"{path}: bad record length {length} at byte {position}")
        yield kind >> 8, data[position + 4:position + length]
        position += length
        if kind >> 8 == ENDLIB:
            return
    raise SystemExit(f"{path}: no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    first, second = records(sys.argv[1]), records(sys.argv[2])
    total = 0
    stamps = {name: 0 for name in TIME_RECORDS.values()}
    others = 0
    shown = 0
    while True:
        a = next(first, None)
        b = next(second, None)
        if a is None or b is None:
            if a is not None or b is not None:
                print(f"record counts differ after {total} records")
                others += 1
            break
        total += 1
        if a == b:
            continue
        if a[0] == b[0] and a[0] in TIME_RECORDS:
            stamps[TIME_RECORDS[a[0]]] += 1
            continue
        others += 1
        if shown < 5:
            print(f"record {total}: type 0x{a[0]:02x} against 0x{b[0]:02x} differs")
            shown += 1
    stamp_text = ", ".join(f"{count} {name}" for name, count in stamps.items())
    print(f"{total} records; time stamps differ in {stamp_text}; other records differing: {others}")
    return 1 if others else 0


if __name__ == "__main__":
    sys.exit(main())
