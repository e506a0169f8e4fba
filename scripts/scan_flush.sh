#!/usr/bin/env bash
# ==============================================================
#  scan_flush.sh | scan shift flush of a stitched netlist
# ==============================================================
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
    echo "usage: scripts/scan_flush.sh NETLIST CHAIN_REPORT"
    echo "SCAN FLUSH FAIL"
    exit 2
fi
netlist=$1
report=$2
out=${OUT:-build/scan_flush}
limit=${LIMIT:-300}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"

fail() {
    echo "$1"
    echo "SCAN FLUSH FAIL"
    exit 1
}

for file in "$netlist" "$report" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
    [ -f "$file" ] || fail "missing file: $file"
done
for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "missing tool: $tool"
done

# Chain lengths from the report's table
lengths=$(awk '$2 ~ /^scan_in\[[0-9]+\]$/ && $3 ~ /^scan_out\[[0-9]+\]$/ {printf "+length%d=%d ", $1, $4}' "$report")
[ "$(wc -w <<< "$lengths")" -eq 10 ] || fail "expected ten chain lengths in $report, found: $lengths"
echo "lengths $lengths"

# Build and run
# Cells take the kit's functional models, where each flop and latch
# switches one unit of time after its clock, so every clock edge
# reaches all flops ahead of the data it launches.
start=$SECONDS
timeout "$limit" iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$out/flush.vvp" -s gdr_scan_flush_tb \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/sram_macro_stub.sv tb/gdr_scan_flush_tb.sv \
    "$netlist" > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; fail "build failed (see $out/build.log)"; }
built=$SECONDS
echo "build $((built - start)) s"

left=$((limit - (built - start)))
[ $left -gt 0 ] || fail "no time left for the run within $limit s"
timeout "$left" vvp -n "$out/flush.vvp" $lengths > "$out/run.log" 2>&1
status=$?
echo "run $((SECONDS - built)) s"
grep -v 'finish called' "$out/run.log"
[ $status -eq 0 ] || fail "run ended with status $status (124 is the time-out of $limit s)"
[ "$(grep -v 'finish called' "$out/run.log" | tail -n 1)" = "BENCH PASS" ] || fail "bench did not pass (see $out/run.log)"
echo "SCAN FLUSH PASS"
