#!/usr/bin/env bash
set -euo pipefail

test=walk
cycles=0
idle_x=0
out=build/xcheck
while [ $# -gt 0 ]; do
  case $1 in
    --test) test=$2; shift 2 ;;
    --cycles) cycles=$2; shift 2 ;;
    --idle-x) idle_x=1; shift ;;
    --out) out=$2; shift 2 ;;
    -*) echo "xcheck: unknown option $1"; exit 2 ;;
    *) break ;;
  esac
done
if [ $# -gt 0 ]; then
  files=("$@")
else
  files=(macros/*.sv rtl/*.sv)
fi

for tool in yosys iverilog vvp; do
  command -v $tool > /dev/null || { echo "xcheck: $tool is not on PATH"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# ELABORATION
# Icarus stops on packed-array parameters and on struct members indexed in
# loops, both in the RTL, so Yosys elaborates the RTL first. Multiplexer
# cells are broken into ?: trees, which pass an unknown select on as X
# where a case statement in Icarus would take its default.
yosys -q -l "$out/yosys.log" -p "read_slang --top havelock_bpu ${files[*]}; hierarchy -check -top havelock_bpu; \
  proc; pmuxtree; bwmuxmap; bmuxmap; demuxmap; opt_clean; write_verilog -noattr $out/rtl.v" > /dev/null 2>&1 \
  || { tail -5 "$out/yosys.log"; echo "xcheck: elaboration failed"; exit 1; }

# SIMULATION
iverilog -g2012 -o "$out/xcheck.vvp" -s havelock_bpu_xcheck tb/havelock_bpu_xcheck.sv "$out/rtl.v" \
  > "$out/iverilog.log" 2>&1 || { cat "$out/iverilog.log"; exit 1; }
plusargs=(+test="$test")
[ "$cycles" -gt 0 ] && plusargs+=(+cycles="$cycles")
[ "$idle_x" -eq 1 ] && plusargs+=(+idle_x)
status=0
timeout 900 vvp -n "$out/xcheck.vvp" "${plusargs[@]}" > "$out/xcheck.log" 2>&1 || status=$?
grep -v "^WARNING: .*readmemh" "$out/xcheck.log" | grep -v "finish called at" || true

# A crash or a time-out leaves no verdict line, so only the pass line counts.
if [ $status -ne 0 ] || grep -q "XCHECK FAIL" "$out/xcheck.log" || ! grep -q "^XCHECK PASS$" "$out/xcheck.log"; then
  echo "xcheck: $test FAILED"
  exit 1
fi
echo "xcheck: $test passed"
