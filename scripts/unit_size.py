#!/usr/bin/env python3
"""Cells and flops of each unit, from the Yosys statistics of a synthesis that keeps every module."""

import re
import sys

FLOP = re.compile(r"^(ASYNC_)?DFF|^SDF")
MACRO = re.compile(r"^fake")
ENTRY = re.compile(r"^\s+(\d+)\s+(\S+)\s+(\S+)\s*$")

# Units in table order: name, instance paths that belong to it, and sub-units shown below it
UNITS = [
    ("lane front end {}", [r"dprx\.g_lane\[(\d)\]\.u_frontend"],
     [("gearbox", r"dprx\.g_lane\[\d\]\.u_frontend\.u_gearbox"),
      ("descrambler", r"dprx\.g_lane\[\d\]\.u_frontend\.u_descrambler")]),
    ("deskew", [r"dprx\.u_deskew"], []),
    ("FEC decoder", [r"dprx\.u_fec_decoder"], []),
    ("MTP framer", [r"dprx\.u_mtp_framer"], []),
    ("register unit", [r"dprx\.u_regs", r"dprx\.u_core_status"],
     [("core status", r"dprx\.u_core_status")]),
    ("stream pipe {}", [r"dprx\.g_pipe\[(\d)\]\.u_pipe"],
     [("repacker", r"dprx\.g_pipe\[\d\]\.u_pipe\.u_repacker"),
      ("FIFO", r"dprx\.g_pipe\[\d\]\.u_pipe\.u_fifo"),
      ("unpacker", r"dprx\.g_pipe\[\d\]\.u_pipe\.u_unpacker"),
      ("flush", r"dprx\.g_pipe\[\d\]\.u_pipe\.u_flush")]),
]

# What is left at the top: the module itself and its reset synchronisers
GLUE = re.compile(r"dprx(_p\d+|\.u_(core|axi|pix)_reset)?")


def read_stat(path):
    """Own cells of each module by type, its own count, and the modules it instantiates."""
    modules = {}
    name = None
    with open(path) as stat:
        for line in stat:
            header = re.match(r"^=== (.+) ===$", line.strip())
            if header:
                name = header.group(1)
                if name == "design hierarchy":
                    break
                modules[name] = {"cells": {}, "children": {}, "count": None}
                continue
            entry = ENTRY.match(line)
            if name is None or not entry:
                continue
            count, kind = int(entry.group(1)), entry.group(3)
            if kind == "cells":
                modules[name]["count"] = count
            elif kind not in ("submodules", "wires", "ports"):
                modules[name]["cells"][kind] = count

    # A listed name that is itself a module is an instance, not a library cell
    for module in modules.values():
        for kind in [kind for kind in module["cells"] if kind in modules]:
            module["children"][kind] = module["cells"].pop(kind)
    return modules


def design_total(path):
    """Cells of the whole design, macros included, as the report's hierarchy section gives them."""
    with open(path) as stat:
        hierarchy = stat.read().split("=== design hierarchy ===")[-1]
    total = re.search(r"^\s+(\d+)\s+\S+\s+cells\s*$", hierarchy, re.M)
    return int(total.group(1))


def place(path):
    """Unit row and sub-unit of one instance path."""
    for index, (name, members, subs) in enumerate(UNITS):
        for member in members:
            match = re.match(member + r"(?=\.|$)", path)
            if match:
                numbers = tuple(int(number) for number in match.groups())
                sub = next((label for label, pattern in subs if re.match(pattern + r"(?=\.|$)", path)), None)
                return (index, numbers), name.format(*numbers), sub
    if GLUE.fullmatch(path):
        return (len(UNITS), ()), "top glue (reset synchronisers, wiring)", None
    raise SystemExit(f"unit_size: no unit for instance {path}")


def table(lines):
    """Print the rows as a reStructuredText simple table, with a rule above a total."""
    width = max(len(label) for label, _ in lines)
    rule = f"{'=' * width}  {'=' * 7}  {'=' * 6}  {'=' * 6}"
    print(rule)
    print(f"{'unit':<{width}}  {'cells':>7}  {'flops':>6}  {'macros':>6}")
    print(rule)
    for label, row in lines:
        if label == "total":
            print(rule)
        print(f"{label:<{width}}  {row['cells']:>7,}  {row['flops']:>6,}  {row['macros']:>6}")
    print(rule)


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit("usage: unit_size.py HIERARCHICAL_SYNTH_STAT [FLOW_SYNTH_STAT]")
    modules = read_stat(sys.argv[1])

    # The module names carry the instance paths only if no module is used twice
    uses = {}
    for module in modules.values():
        for child, count in module["children"].items():
            uses[child] = uses.get(child, 0) + count
    shared = sorted(child for child, count in uses.items() if count != 1)
    if shared:
        raise SystemExit(f"unit_size: modules used more than once: {shared}")

    # Sum the own cells of every module into its unit and sub-unit
    rows = {}
    for name, module in modules.items():
        macros = sum(count for kind, count in module["cells"].items() if MACRO.match(kind))
        cells = sum(module["cells"].values()) - macros
        flops = sum(count for kind, count in module["cells"].items() if FLOP.match(kind))
        if module["count"] is not None and cells + macros != module["count"]:
            raise SystemExit(f"unit_size: cell types of {name} do not add up to its count")

        path = name.split("$", 1)[1] if "$" in name else name
        # A derivative's wrapper holds dprx as u_dprx
        path = re.sub(r"^dprx_p\d+\.u_dprx(?=\.|$)", "dprx", path)
        key, label, sub = place(path)
        row = rows.setdefault(key, {"label": label, "cells": 0, "flops": 0, "macros": 0, "subs": {}})
        targets = [row]
        if sub is not None:
            targets.append(row["subs"].setdefault(sub, {"cells": 0, "flops": 0, "macros": 0}))
        for target in targets:
            target["cells"] += cells
            target["flops"] += flops
            target["macros"] += macros

    # Units with all their copies, then every instance with its parts
    summary = {}
    for (index, numbers), row in rows.items():
        name = UNITS[index][0] if index < len(UNITS) else row["label"]
        if numbers:
            name = name.replace(" {}", "s") + f" ({len({key for key in rows if key[0] == index})})"
        line = summary.setdefault(index, {"label": name, "cells": 0, "flops": 0, "macros": 0})
        for field in ("cells", "flops", "macros"):
            line[field] += row[field]

    detail = []
    for key in sorted(rows):
        row = rows[key]
        detail.append((row["label"], row))
        subs = UNITS[key[0]][2] if key[0] < len(UNITS) else []
        for label, _ in subs:
            if label in row["subs"]:
                detail.append(("  " + label, row["subs"][label]))
        if row["subs"]:
            other = {field: row[field] - sum(sub[field] for sub in row["subs"].values())
                     for field in ("cells", "flops", "macros")}
            detail.append(("  other logic", other))

    total = {field: sum(row[field] for row in rows.values()) for field in ("cells", "flops", "macros")}
    pipes = sum(1 for index, _ in rows if index < len(UNITS) and UNITS[index][0].startswith("stream pipe"))
    print(f"NUM_PIPES = {pipes}, synthesis with every module kept (make unit-size)")
    print()
    table([(line["label"], line) for _, line in sorted(summary.items())] + [("total", total)])
    print()
    table(detail)
    print()
    print(f"cells and macros together: {total['cells'] + total['macros']:,} "
          f"(report total {design_total(sys.argv[1]):,})")
    if len(sys.argv) == 3:
        print(f"flow synthesis (make synth), cells and macros together: {design_total(sys.argv[2]):,}")


if __name__ == "__main__":
    main()
