#!/usr/bin/env python3
"""Count the cells of a mapped netlist by kind and threshold voltage."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLOP = re.compile(r"^(SDF|DFF)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\($")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = float(words[1]) * float(words[3].rstrip(";"))
    return sizes


def read_netlist(path, top):
    types = Counter()
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("module "):
            inside = line.split()[1].split("(")[0] == top
            continue
        if line.startswith("endmodule"):
            inside = False
            continue
        if not inside:
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("input", "output", "wire", "inout", "assign"):
            types[match.group(1)] += 1
    return types


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    types = read_netlist(args.netlist, args.top)
    if not types:
        sys.exit(f"cell_report: no instances of module {args.top} in {args.netlist}")
    unknown = sorted(name for name in types if name not in sizes)
    if unknown:
        sys.exit(f"cell_report: no LEF size for {', '.join(unknown)}")

    macros = {name: count for name, count in types.items() if not VT.search(name)}
    cells = {name: count for name, count in types.items() if VT.search(name)}
    by_vt = Counter()
    area_by_vt = Counter()
    for name, count in cells.items():
        vt = VT.search(name).group(1)
        by_vt[vt] += count
        area_by_vt[vt] += count * sizes[name]
    flops = sum(count for name, count in cells.items() if FLOP.match(name))
    gates = sum(count for name, count in cells.items() if name.startswith("ICG"))
    cell_count = sum(cells.values())
    cell_area = sum(count * sizes[name] for name, count in cells.items())
    macro_area = sum(count * sizes[name] for name, count in macros.items())

    lines = [
        f"design {args.top}",
        f"cells {cell_count}",
        f"cell_area_um2 {cell_area:.2f}",
        f"flops {flops}",
        f"clock_gates {gates}",
    ]
    for vt in ("R", "L", "SL"):
        share = 100.0 * by_vt[vt] / cell_count
        lines.append(f"vt {vt} cells {by_vt[vt]} ({share:.1f}%) area_um2 {area_by_vt[vt]:.2f}")
    for name, count in sorted(macros.items()):
        lines.append(f"macro {name} {count} area_um2 {count * sizes[name]:.2f}")
    lines.append(f"macro_area_um2 {macro_area:.2f}")
    lines.append("")
    lines.append("cell types, most used first")
    for name, count in sorted(cells.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"  {count:7d} {name}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:10 + len(macros)]))


if __name__ == "__main__":
    main()
