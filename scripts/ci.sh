#!/usr/bin/env bash
# ==============================================================
#  ci.sh | checks of every landing
# ==============================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
python=${PYTHON:-python3}

# Run one step, keep its log, and count it
step() {
    local name=$1
    shift
    local log=$out/$name.log
    local start=$SECONDS
    echo "---- $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log"
    fi
}

# A signoff verdict counts only when the command itself ran and printed
# one; "-j N" right after the name sets the command's jobs (4 if not)
signoff_step() {
    local name=$1
    local jobs=4
    shift
    if [ "${1:-}" = -j ]; then
        jobs=$2
        shift 2
    fi
    step "$name" signoff run signoff/gdr.toml -j "$jobs" --out "$out/$name" "$@"
    grep -E "^(SIGNOFF|LOCK) " "$out/$name.log" | tail -n 1
}

# --------------------------------------------------------------
#  Function: sign-off of the function, reference model, unit benches
# --------------------------------------------------------------

# The function sign-off (bench, coverage and mutants: three Verilator
# builds of about seven minutes each and the runs) starts first and runs
# beside everything else on five jobs; the unit benches and then the
# bench with random synchronizer resolution run beside it on two; the
# flow takes the flow's own thread count, and after placement the early
# sign-off runs beside the floorplan, chain, flush and four-state checks.
# Each background job starts its counters from zero, hands them back
# through a file, and is counted once the flow's steps are done.
background() {
    local name=$1
    shift
    ( passed=0
      failed=0
      "$@" > "$out/$name.step" 2>&1
      echo "$passed $failed" > "$out/$name.count" ) &
    background_jobs="$background_jobs $name:$!"
}

# Unit benches, then the random-resolution bench, in one background job
benches() {
    step unit_benches env OUT=$out/units JOBS=2 scripts/unit_benches.sh
    step sync_random  env OUT=$out/sync_random JOBS=2 scripts/sync_random.sh
}

background_jobs=""
rm -f "$out"/*.count
background function signoff_step function -j 5 --only lock,design,bench,coverage,mutants
background benches  benches

step model_accuracy  $python model/check_accuracy.py
step model_schedule  $python model/check_schedule.py
step model_cases     $python model/make_cases.py --check

# The GDS antenna check on a layout that breaks the rule and one that
# does not
step antenna_gds_cases $python tests/antenna_gds/run_cases.py $out/antenna_gds

# Every signal input of the kit's cell LEF states a gate area, and the
# kit's macro LEF, which states none, fails the same script
kit=$PDK_ROOT/${PDK:-sky130A}/libs.ref
step lef_gate_areas bash -c "$python scripts/lef_gate_areas.py $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
    && { $python scripts/lef_gate_areas.py $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef; [ \$? -eq 1 ]; }"

# --------------------------------------------------------------
#  Flow through placement, early sign-off, floorplan targets
# --------------------------------------------------------------

step place           make place
background early     signoff_step early --early build/flow/5_place.odb
step report_modes    make report-modes
step floorplan_check make check-floorplan
step scan_chains     make check-chains
step scan_flush      make scan-flush
step xcheck          make xcheck

# The background jobs' counters
for job in $background_jobs; do
    name=${job%%:*}
    wait "${job#*:}"
    cat "$out/$name.step"
    if [ -f "$out/$name.count" ]; then
        read -r job_passed job_failed < "$out/$name.count"
        passed=$((passed + job_passed))
        failed=$((failed + job_failed))
    else
        failed=$((failed + 1))
        echo "FAIL  $name (no count written)"
    fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
