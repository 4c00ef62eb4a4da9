"""Write a partition Liberty view for timing with a propagated clock at the top."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("--clock-load", type=float, required=True)
args = parser.parse_args()

with open(args.source) as handle:
    lines = handle.read().split("\n")

# INSERTION
# The rising value of max_clock_tree_path, in the view's own time unit.
text = "\n".join(lines)
match = re.search(r'timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)', text)
if not match:
    sys.exit(f"view_copy: no max_clock_tree_path in {args.source}")
insertion = float(match.group(1))

# ARCS
# The view's arcs are measured from an ideal clock at the partition's
# registers. With the top's clock propagated to the partition pin, each arc
# moves by the insertion: launches later, setup earlier, hold later.
shift_by_type = {"rising_edge": insertion, "setup_rising": -insertion, "hold_rising": insertion}
shifted_tables = {"rising_edge": ("cell_rise", "cell_fall"),
                  "setup_rising": ("rise_constraint", "fall_constraint"),
                  "hold_rising": ("rise_constraint", "fall_constraint")}
timing_type = None
table = None
shifted = 0
clock_pin = False
clock_loads = 0
for index, line in enumerate(lines):
    stripped = line.strip()
    if stripped.startswith("pin("):
        clock_pin = stripped.startswith('pin("clk")')
        timing_type = None
    if clock_pin and stripped.startswith("capacitance :"):
        lines[index] = re.sub(r"[-0-9.]+;", f"{args.clock_load:.4f};", line)
        clock_loads += 1
    if stripped.startswith("timing()"):
        timing_type = None
    match = re.match(r"timing_type : (\w+);", stripped)
    if match:
        timing_type = match.group(1)
    match = re.match(r"(\w+)\(", stripped)
    if match and not stripped.startswith(("values", "index_")):
        table = match.group(1)
    if stripped.startswith("values(") and timing_type in shift_by_type and table in shifted_tables[timing_type]:
        shift = shift_by_type[timing_type]
        lines[index] = re.sub(r"-?[0-9]+\.[0-9]+", lambda number: f"{float(number.group(0)) + shift:.5f}", line)
        shifted += 1

if clock_loads != 1 or not shifted:
    sys.exit(f"view_copy: {clock_loads} clk capacitances and {shifted} tables changed in {args.source}")

with open(args.copy, "w") as handle:
    handle.write("\n".join(lines))
print(f"view_copy: {args.copy} insertion {insertion} shifted {shifted} tables")
