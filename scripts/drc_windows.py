#!/usr/bin/env python3
"""Distinct DRC windows over several sign-off runs of the drc check.

Usage: $PYTHON_EXE scripts/drc_windows.py OUT_DIR [OUT_DIR ...]

Each OUT_DIR is the --out folder of a `signoff run ... --only drc [--seed N]`. The drc
check clips the GDS into windows (OUT_DIR/drc/window*.gds); a window is identified by
the centre of its clip on GDS layer 100/0, rounded to 1 um. Prints the windows of each
run and the number of distinct windows over all runs. Needs the klayout module.
"""
import glob
import sys

import klayout.db as db


def main():
    folders = sys.argv[1:]
    if not folders:
        raise SystemExit(__doc__)
    seen = set()
    for folder in folders:
        files = sorted(glob.glob(folder + "/drc/window*.gds"))
        if not files:
            raise SystemExit(f"{folder}: no drc/window*.gds")
        for path in files:
            layout = db.Layout()
            layout.read(path)
            layer = layout.find_layer(100, 0)
            box = layout.top_cell().dbbox_per_layer(layer) if layer is not None else None
            if box is None or box.empty():
                raise SystemExit(f"{path}: no shape on layer 100/0 to place the window by")
            seen.add((round(box.center().x), round(box.center().y)))
        print(f"{folder}: {len(files)} windows")
    print(f"distinct windows: {len(seen)}")


if __name__ == "__main__":
    main()
