#!/usr/bin/env bash
# Scan flush of a dprx netlist: chains traced from its connections, then shifted under Icarus
# Usage: scan_flush.sh NETLIST OUTPUT_DIR
# Exit status: 0 pass, 1 a chain is broken or wrong, 2 the check could not be made.

set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: scan_flush.sh NETLIST OUTPUT_DIR" >&2
  exit 2
fi
netlist=$1
output=$2
pipes=${NUM_PIPES:?NUM_PIPES is not set}
cells=${CHECKS_CELLS:?CHECKS_CELLS is not set}
mkdir -p "$output"

for file in "$netlist" "$cells" tb/dprx_scan_tb.sv tb/macros/*.sv; do
  if [ ! -f "$file" ]; then
    echo "FAIL scan_flush: $file is missing"
    exit 2
  fi
done
for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || { echo "FAIL scan_flush: $tool is not installed"; exit 2; }
done

# Chains from the netlist
rm -f "$output/chains.txt"
SCAN_NETLIST=$netlist SCAN_CHAINS=$output/chains.txt \
  openroad -no_splash -exit -threads 1 scripts/scan_flush.tcl > "$output/trace.log" 2>&1
grep -E '^(chain|FAIL|scan chains|[0-9]+ scan flops)' "$output/trace.log"
if grep -q '^scan chains: all' "$output/trace.log"; then
  traced=0
elif grep -q '^scan chains: FAIL' "$output/trace.log" && [ -f "$output/chains.txt" ]; then
  traced=1
else
  grep -m5 -E '^Error|ERROR' "$output/trace.log"
  echo "FAIL scan_flush: the chain trace did not finish (see $output/trace.log)"
  exit 2
fi

# Shift through every chain, also those the trace could not follow, to show what they do
if ! iverilog -g2012 -DDPRX_TOP=${DPRX_TOP:-dprx} -P "dprx_scan_tb.NUM_PIPES=$pipes" -s dprx_scan_tb -o "$output/bench.vvp" \
    "$netlist" tb/macros/*.sv "$cells" tb/dprx_scan_tb.sv > "$output/build.log" 2>&1 \
    || grep -qiE 'error|sorry' "$output/build.log"; then
  grep -m5 -iE 'error|sorry' "$output/build.log"
  echo "FAIL scan_flush: the bench does not build (see $output/build.log)"
  exit 2
fi
timeout 900 vvp -n "$output/bench.vvp" "+chains=$output/chains.txt" > "$output/run.log" 2>&1
status=$?
grep -E '^(chain|FAIL|BENCH)' "$output/run.log"
last=$(grep -vE '^\s*$|\$finish called' "$output/run.log" | tail -n 1)
if [ $status -ne 0 ] || ! [[ "$last" =~ ^BENCH\ (PASS|FAIL)$ ]]; then
  echo "FAIL scan_flush: the shift run did not finish (status $status, see $output/run.log)"
  exit 2
fi
if [ $traced -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
  echo "scan_flush: pass"
  exit 0
fi
echo "scan_flush: FAIL"
exit 1
