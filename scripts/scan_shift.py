#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

CELL_FILES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def read_netlists(paths):
    modules = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            start = re.match(r"^\s*module\s+(\\\S+|\w+)", line)
            if start:
                name = start.group(1)
                modules[name] = {"ports": [], "cells": {}}
                continue
            if name is None:
                continue
            if re.match(r"^\s*endmodule", line):
                name = None
                continue
            port = PORT.match(line)
            if port:
                direction, high, low, port_name = port.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                modules[name]["ports"].append((direction, port_name, width))
                continue
            cell = INSTANCE.match(line)
            if cell and cell.group(1) not in KEYWORDS:
                counts = modules[name]["cells"]
                counts[cell.group(1)] = counts.get(cell.group(1), 0) + 1
    return modules


def scan_flops(modules, name):
    total = 0
    for cell, count in modules[name]["cells"].items():
        if cell in modules:
            total += count * scan_flops(modules, cell)
        elif cell.startswith("SDF"):
            total += count
    return total


def cell_names(modules):
    names = set()
    for module in modules.values():
        names.update(cell for cell in module["cells"] if cell not in modules)
    return names


# The platform ships RVT models only. The other flavours are the same
# logic, so their modules are written at run time with the suffix changed.
def cell_models(work, cells):
    cell_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    sources = []
    for group in CELL_FILES:
        found = sorted(cell_dir.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            fail(f"no single {group} model in {cell_dir}")
        sources.append(found[0])
    physical = cell_dir / "empty.v"
    if not physical.exists():
        fail(f"no {physical}")
    files = [str(path) for path in sources] + [str(physical)]

    for flavour in sorted({cell.rsplit("_", 1)[1] for cell in cells if "_ASAP7_75t_" in cell} - {"R"}):
        text = "\n".join(path.read_text() for path in sources + [physical])
        blocks = re.findall(r"^module\s.*?^endmodule", text, flags=re.S | re.M)
        variant = work / f"cells_{flavour}.v"
        variant.write_text("`timescale 1ns/10ps\n" + "\n".join(
            re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", block, count=1) for block in blocks) + "\n")
        files.append(str(variant))
    return files


def write_bench(path, top, ports, width, cycles):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", "  reg clk = 0;",
             f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
             f"  reg [{width - 1}:0] scan_in = 0;", f"  wire [{width - 1}:0] scan_out;",
             "  integer cycle;", "  integer trace;", ""]
    fixed = {"clk": "clk", "rst_n": "1'b1", "scan_en": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    links = []
    for direction, name, size in ports:
        if name in fixed:
            links.append(f".{name}({fixed[name]})")
        elif direction == "input":
            links.append(f".{name}({size}'b0)")
    lines.append(f"  {top} dut ({', '.join(links)});")
    lines += ["", "  initial begin",
              '    $readmemb("pattern.txt", pattern);',
              '    trace = $fopen("trace.txt", "w");',
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in = pattern[cycle];",
              "      #5 clk = 1;",
              "      #5 clk = 0;",
              '      $fwrite(trace, "%b\\n", scan_out);',
              "    end",
              "    $fclose(trace);",
              "    $finish;",
              "  end", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


# A chain of length L passes bit c of scan_in to scan_out at edge c+L-1,
# inverted when an odd number of flops and inverters lie on it.
def find_lag(ins, outs, margin):
    invert = str.maketrans("01", "10")
    for lag in range(1, len(ins) - margin + 1):
        seen = outs[lag - 1:]
        sent = ins[:len(seen)]
        if seen == sent:
            return lag, "true"
        if seen == sent.translate(invert):
            return lag, "inverted"
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist.")
    parser.add_argument("netlists", nargs="+", help="Verilog netlists, the top and any hardened blocks it holds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="models of macros")
    parser.add_argument("--work", required=True, help="folder for the bench and its trace")
    parser.add_argument("--cycles", type=int,
                        help="shift cycles (default: a tenth over an even share of the scan flops, and the margin)")
    parser.add_argument("--margin", type=int, default=64, help="bits that must match after the chain fills")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    modules = read_netlists(args.netlists)
    if args.top not in modules:
        fail(f"no module {args.top} in {' '.join(args.netlists)}")
    ports = modules[args.top]["ports"]
    sizes = {name: size for direction, name, size in ports}
    for name in ("clk", "scan_en", "scan_in", "scan_out"):
        if name not in sizes:
            fail(f"{args.top} has no port {name}")
    width = sizes["scan_in"]
    if sizes["scan_out"] != width:
        fail(f"scan_in has {width} bits and scan_out {sizes['scan_out']}")
    flops = scan_flops(modules, args.top)
    if flops == 0:
        fail(f"no scan flops under {args.top}")
    cycles = args.cycles or -(-flops * 11 // (10 * width)) + args.margin

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    models = cell_models(work, cell_names(modules))
    write_bench(work / "scan_shift_tb.v", args.top, ports, width, cycles)
    generator = random.Random(args.seed)
    patterns = ["".join(generator.choice("01") for bit in range(width)) for cycle in range(cycles)]
    (work / "pattern.txt").write_text("\n".join(patterns) + "\n")

    build = ["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb",
             str(work / "scan_shift_tb.v")] + [str(Path(path).resolve()) for path in args.netlists] + models + args.models
    result = subprocess.run(build, capture_output=True, text=True)
    errors = [line for line in result.stderr.splitlines() if "sorry: ifnone" not in line]
    if result.returncode != 0:
        print("\n".join(errors[:20]))
        fail("iverilog could not build the bench")
    result = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=work, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail("the simulation stopped")
    trace = (work / "trace.txt").read_text().split()
    if len(trace) != cycles or any(len(line) != width for line in trace):
        fail(f"the trace has {len(trace)} lines, {cycles} expected")

    # Bit k of a pattern line is scan_in[width-1-k].
    lengths = 0
    broken = []
    for bit in range(width):
        column = width - 1 - bit
        ins = "".join(line[column] for line in patterns)
        outs = "".join(line[column] for line in trace)
        lag, polarity = find_lag(ins, outs, args.margin)
        if lag is None:
            tail = outs[-args.margin:]
            broken.append(bit)
            print(f"scan_out[{bit}]: no lag of 1 to {cycles - args.margin} cycles repeats scan_in[{bit}], last bits {tail}")
            continue
        lengths += lag
        print(f"scan_in[{bit}] to scan_out[{bit}]: {lag} flops, {polarity}")
    if broken:
        fail(f"chains {', '.join(str(bit) for bit in broken)} do not shift")
    if lengths != flops:
        fail(f"the chains hold {lengths} flops, the netlist {flops}")
    print(f"scan_shift: PASS {width} chains, {flops} scan flops, {cycles} cycles")


if __name__ == "__main__":
    main()
