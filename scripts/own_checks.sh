#!/usr/bin/env bash
# ==============================================================
#  own_checks.sh | project checks beside the sign-off command
# ==============================================================

# Each check runs under a key. A failing check is open while
# signoff/pending lists its key, and a listed key whose check passes
# fails, since its row must then be removed.

set -u
cd "$(dirname "$0")/.."

B=${FLOW_DIR:-build/flow}
OUT=${OWN_OUT:-$B/own}
PENDING=${PENDING:-signoff/pending}
THREADS=${THREADS:-8}
mkdir -p "$OUT"

listed() {
    grep -v '^\s*#' "$PENDING" 2>/dev/null | awk '{print $1}' | grep -qx "$1"
}

passed=0
open=0
failed=0

check() {
    local key=$1
    shift
    local log=$OUT/$key.log
    local status
    "$@" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && listed "$key"; then
        echo "FAIL  $key passes but is still listed in $PENDING"
        failed=$((failed + 1))
    elif [ $status -eq 0 ]; then
        echo "PASS  $key"
        passed=$((passed + 1))
    elif listed "$key"; then
        echo "OPEN  $key (listed in $PENDING; $log)"
        open=$((open + 1))
    else
        echo "FAIL  $key ($log)"
        tail -5 "$log" | sed 's/^/      /'
        failed=$((failed + 1))
    fi
}

openroad_check() {
    openroad -exit -no_init -threads "$THREADS" "$@"
}

# Clock trees of every mode at every corner, one corner a session
clock_tree() {
    local status=0
    for mode in func shift capture; do
        for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
            ODB=$B/8_final.odb MODE=$mode CORNER=$corner SPEF=${SPEF_DIR:-$B/views}/gdr_${corner%%_*}.spef \
                REPORT=$OUT/clock_${mode}_$corner.rpt openroad_check scripts/clock_report.tcl || status=1
        done
    done
    return $status
}

# Setup and hold at the macro inputs of every mode at every corner
macro_pins() {
    local status=0
    for mode in func shift capture; do
        for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
            ODB=$B/8_final.odb MODE=$mode CORNER=$corner SPEF=${SPEF_DIR:-$B/views}/gdr_${corner%%_*}.spef \
                REPORT=$OUT/macro_pins_${mode}_$corner.rpt openroad_check scripts/macro_pins.tcl || status=1
        done
    done
    return $status
}

scan_chains() {
    CHAIN_DB=$B/8_final.odb openroad_check scripts/check_chains.tcl
}

# Stage databases in flow order, to credit each buffer to its mode
hold_buffers() {
    local stages=""
    for stage in 6_cts 6_1_func 6_2_shift 6_3_capture 7_route 7_0_eco_clock 7_0_eco_scan 7_1_eco_func 7_1_eco_slew 7_2_eco_shift 7_3_eco_capture 7_4_eco_antenna; do
        stages="$stages $B/$stage.odb"
    done
    ODB=$B/8_final.odb HOLD_STAGES="$stages" REPORT=$OUT/hold.rpt openroad_check scripts/hold_report.tcl
}

# Antenna ratios on the final GDS, with the metal and gates inside the
# macros and cells that check_antennas does not see
antenna_gds() {
    local kit=$PDK_ROOT/${PDK:-sky130A}/libs.ref
    "${PYTHON_EXE:-python3}" scripts/antenna_gds.py --gds $B/8_final.gds --def $B/8_final.def --top gdr \
        --tech-lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
        --lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
        --lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
        --jobs $(( THREADS < 6 ? THREADS : 6 )) --report $OUT/antenna_gds.rpt
}

# Gate area on every signal input of the cell LEF and of the flow's
# copy of the macro LEF
lef_gate_areas() {
    "${PYTHON_EXE:-python3}" scripts/lef_gate_areas.py $PDK_ROOT/${PDK:-sky130A}/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
        $B/lef/sky130_sram_2kbyte_1rw1r_32x512_8_antenna.lef
}

start_utilization() {
    ODB=$B/2_floorplan.odb REPORT=$OUT/utilization_start.rpt openroad_check scripts/utilization.tcl
}

check scan_chains           scan_chains
check scan_flush            scripts/scan_flush.sh $B/8_final.v $B/reports/scan_chains.rpt
check xcheck                scripts/xcheck.sh $B/8_final.v
check clock_tree            clock_tree
check macro_pins            macro_pins
check hold_buffers          hold_buffers
check antenna_gds           antenna_gds
check lef_gate_areas        lef_gate_areas
check floorplan_utilization start_utilization

for stage in 5_place 6_3_capture 7_route 8_final; do
    ODB=$B/$stage.odb REPORT=$OUT/utilization_$stage.rpt openroad_check scripts/utilization.tcl \
        > "$OUT/utilization_$stage.log" 2>&1 || true
done

echo "own checks: $passed passed, $open open, $failed failed"
[ $failed -eq 0 ]
