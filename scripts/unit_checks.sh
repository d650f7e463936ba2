#!/usr/bin/env bash
# ==============================================================================
# unit_checks.sh  unit testbenches of the tile and the schedule
# ==============================================================================

# Usage: scripts/unit_checks.sh [RTL_DIR]   (default rtl/ of this checkout)

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd) || { echo "UNIT FAIL: no RTL folder ${1:-}"; exit 1; }
work=$root/build/unit
mkdir -p "$work"

fail() {
    echo "UNIT FAIL: $*"
    exit 1
}

# ------------------------------------------------------------------------------
# Kit models
# ------------------------------------------------------------------------------

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$cells/sg13g2_udp.v"
    "$cells/sg13g2_stdcell.v"
)
for model in "${models[@]}"; do
    [ -f "$model" ] || fail "missing kit model $model"
done

# ------------------------------------------------------------------------------
# Tools and sources
# ------------------------------------------------------------------------------

for tool in iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

benches=(
    rfi_tile_pack_tb
    rfi_sched_label_tb
)
for bench in "${benches[@]}"; do
    [ -f "$root/tb/$bench.v" ] || fail "missing testbench tb/$bench.v"
done
for unit in rfi_tile rfi_sched; do
    [ -f "$rtl/$unit.v" ] || fail "no $unit.v in $rtl"
done
sources=("$rtl"/*.v)

# ------------------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------------------

# Every bench runs, and the first failure gives the verdict
verdict=""
for bench in "${benches[@]}"; do
    start=$SECONDS
    log=$work/$bench.log

    iverilog -g2012 -DFUNCTIONAL -s "$bench" -o "$work/$bench.vvp" \
        "$root/tb/$bench.v" "${sources[@]}" "${models[@]}" \
        >"$work/$bench.compile.log" 2>&1 || { tail -n 20 "$work/$bench.compile.log"; fail "$bench does not compile, see $work/$bench.compile.log"; }

    timeout 600 vvp -n "$work/$bench.vvp" >"$log" 2>&1
    status=$?
    [ $status -eq 124 ] && fail "$bench timed out, see $log"

    # Icarus reports a failed assertion of the RTL as an ERROR line
    last=$(grep -E "^UNIT (PASS|FAIL)" "$log" | tail -n 1)
    reason=""
    if [ "$last" != "UNIT PASS" ]; then
        last=${last#UNIT FAIL: }
        reason=${last:-simulation ended without a verdict (exit $status)}
    elif grep -q "^ERROR:" "$log"; then
        reason="an assertion of the RTL failed"
    fi

    if [ -z "$reason" ]; then
        printf "%-22s pass  %4d s\n" "$bench" $((SECONDS - start))
    else
        grep -E "^(ERROR:|$bench:)" "$log" | head -n 10
        printf "%-22s FAIL  %4d s  %s\n" "$bench" $((SECONDS - start)) "$reason"
        [ -n "$verdict" ] || verdict="$bench: $reason, see $log"
    fi
done

[ -z "$verdict" ] || fail "$verdict"
echo "UNIT PASS"
