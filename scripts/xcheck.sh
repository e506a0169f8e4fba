#!/usr/bin/env bash
# ==============================================================
#  xcheck.sh | four-state netlist simulation after reset
# ==============================================================

set -u -o pipefail

if [ $# -ne 1 ]; then
    echo "usage: scripts/xcheck.sh NETLIST" >&2
    exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -m "$1")
work=${XCHECK_DIR:-$root/build/xcheck}
limit_s=${XCHECK_TIMEOUT:-300}

cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench=$root/tb/gdr_xcheck_tb.v

# The kit's SRAM model reads its array before declaring it, which Icarus
# rejects, so a model with the same timing stands in.
sram=$root/tb/gdr_xcheck_sram.v

# --------------------------------------------------------------
#  Inputs and tools
# --------------------------------------------------------------

missing=0
for file in "$netlist" "$bench" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram"; do
    if [ ! -s "$file" ]; then
        echo "FAIL  missing  $file"
        missing=1
    fi
done
for tool in iverilog vvp timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL  missing  tool $tool"
        missing=1
    fi
done
if [ $missing -ne 0 ]; then
    echo "XCHECK FAIL: missing input"
    exit 1
fi

mkdir -p "$work"
rm -f "$work/xcheck.vvp" "$work/compile.log" "$work/simulation.log"

# --------------------------------------------------------------
#  Compile
# --------------------------------------------------------------

# The cell models take their flop delay from UNIT_DELAY, and the bench
# comes first so that its timescale also covers the netlist.
start=$(date +%s)
timeout "$limit_s" iverilog -g2005 -DFUNCTIONAL '-DUNIT_DELAY=#1' -s gdr_xcheck_tb \
    -o "$work/xcheck.vvp" \
    "$bench" "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" \
    > "$work/compile.log" 2>&1
status=$?
compiled=$(date +%s)
if [ $status -eq 124 ]; then
    echo "FAIL  compile  time-out after $limit_s s, see $work/compile.log"
    echo "XCHECK FAIL: compile"
    exit 1
fi
if [ $status -ne 0 ] || [ ! -s "$work/xcheck.vvp" ]; then
    grep -m 5 -i "error" "$work/compile.log"
    echo "FAIL  compile  iverilog exit $status, see $work/compile.log"
    echo "XCHECK FAIL: compile"
    exit 1
fi

# --------------------------------------------------------------
#  Simulate
# --------------------------------------------------------------

timeout "$limit_s" vvp -n "$work/xcheck.vvp" > "$work/simulation.log" 2>&1
status=$?
finished=$(date +%s)
if [ $status -eq 124 ]; then
    echo "FAIL  simulate time-out after $limit_s s, see $work/simulation.log"
    echo "XCHECK FAIL: simulation"
    exit 1
fi
if [ $status -ne 0 ]; then
    echo "FAIL  simulate vvp exit $status, see $work/simulation.log"
    echo "XCHECK FAIL: simulation"
    exit 1
fi

# --------------------------------------------------------------
#  Results
# --------------------------------------------------------------

echo "info  netlist     $netlist"
echo "info  runtime     compile $((compiled - start)) s, simulation $((finished - compiled)) s"
grep -E '^(PASS|FAIL|info) ' "$work/simulation.log"

failed=0
for output in dma_valid ahb_hreadyout ahb_hresp ahb_irq; do
    if ! grep -qE "^PASS  $output " "$work/simulation.log"; then
        failed=1
    fi
done
verdict=$(grep -E '^XCHECK ' "$work/simulation.log" | tail -n 1)
if [ "$verdict" != "XCHECK PASS" ] || [ $failed -ne 0 ]; then
    echo "${verdict:-XCHECK FAIL: no verdict in $work/simulation.log}"
    [ "$verdict" = "XCHECK PASS" ] && echo "XCHECK FAIL: a control output has no PASS line"
    exit 1
fi
echo "XCHECK PASS"
exit 0
