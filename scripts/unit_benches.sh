#!/usr/bin/env bash
# ==============================================================
#  unit_benches.sh | fit lane and control unit benches
# ==============================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/units}
jobs=${JOBS:-4}
mkdir -p "$out"
passed=0
failed=0

# Build, run, and demand BENCH PASS as the last bench line, with
# Verilator's closing report left out
run_bench() {
    local name=$1
    shift
    local log=$out/$name.log
    if "$@" > "$log" 2>&1 && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
            && ! grep -q 'BENCH FAIL' "$log"; then
        passed=$((passed + 1))
        echo "pass  $name"
    else
        failed=$((failed + 1))
        echo "FAIL  $name (see $log)"
        tail -n 5 "$log"
    fi
}

build() {
    local dir=$1
    shift
    verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Mdir "$dir" "$@"
}

# --------------------------------------------------------------
#  Fit lane against the reference model's vectors
# --------------------------------------------------------------

lane_rtl="rtl/gdr_clock_gate.sv tests/lane/sky130_fd_sc_hd__sdlclkp_2.sv rtl/gdr_add.sv rtl/gdr_compare.sv
          rtl/gdr_radix4.sv rtl/gdr_log2.sv rtl/gdr_exp2.sv rtl/gdr_mult.sv rtl/gdr_div.sv rtl/gdr_fit.sv
          rtl/gdr_residual.sv rtl/gdr_fit_lane.sv tests/lane/gdr_fit_lane_tb.sv"

for lanes in 3 4 6; do
    latency=$(awk -F, -v n=$lanes '$1 == n && $2 == "latency" {print $4}' model/lane_schedule.csv)
    if [ -z "$latency" ]; then
        echo "FAIL  lane$lanes: no latency for N_LANES=$lanes in model/lane_schedule.csv"
        failed=$((failed + 1))
        continue
    fi
    dir=$out/lane$lanes
    if build "$dir" -GN_LANES=$lanes --top-module gdr_fit_lane_tb $lane_rtl > "$dir.build.log" 2>&1; then
        for vectors in directed random; do
            run_bench "lane${lanes}_$vectors" "$dir/Vgdr_fit_lane_tb" +latency=$latency \
                +vectors=tests/cases/lane_$vectors.hex +seed=$lanes
        done
    else
        failed=$((failed + 1))
        echo "FAIL  lane$lanes build (see $dir.build.log)"
    fi
done

# --------------------------------------------------------------
#  Registers and crossings, also with random resolution
# --------------------------------------------------------------

ctrl_rtl="rtl/gdr_regs.sv rtl/gdr_cfg_tx.sv rtl/gdr_cfg_rx.sv rtl/gdr_event_tx.sv rtl/gdr_reset_sync.sv
          rtl/gdr_event_sync.sv"

if build "$out/ctrl" --top-module gdr_ctrl_tb tests/ctrl/gdr_ctrl_tb.sv $ctrl_rtl rtl/gdr_sync.sv \
        > "$out/ctrl.build.log" 2>&1; then
    run_bench ctrl "$out/ctrl/Vgdr_ctrl_tb"
else
    failed=$((failed + 1))
    echo "FAIL  ctrl build (see $out/ctrl.build.log)"
fi

if build "$out/ctrl_random" --top-module gdr_ctrl_tb tests/ctrl/gdr_ctrl_tb.sv $ctrl_rtl \
        tests/ctrl/gdr_sync_random.sv > "$out/ctrl_random.build.log" 2>&1; then
    for seed in 1 2 3; do
        run_bench "ctrl_random_seed$seed" "$out/ctrl_random/Vgdr_ctrl_tb" +verilator+seed+$seed
    done
else
    failed=$((failed + 1))
    echo "FAIL  ctrl_random build (see $out/ctrl_random.build.log)"
fi

echo "units: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
