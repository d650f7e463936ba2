#!/usr/bin/env bash
# ==============================================================================
# xcheck.sh  four-state reset check of the control outputs
# ==============================================================================

# Usage: scripts/xcheck.sh [RTL_DIR]   (default rtl/ of this checkout)

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd) || { echo "XCHECK FAIL: no RTL folder ${1:-}"; exit 1; }
work=$root/build/xcheck
mkdir -p "$work"

fail() {
    echo "XCHECK FAIL: $*"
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
# Compile and run
# ------------------------------------------------------------------------------

command -v iverilog >/dev/null || fail "iverilog not found"
sources=("$rtl"/*.v)
[ -f "$rtl/oneida_rfi.v" ] || fail "no oneida_rfi.v in $rtl"

iverilog -g2012 -DFUNCTIONAL -s oneida_rfi_xcheck_tb -o "$work/xcheck.vvp" \
    "$root/tb/oneida_rfi_xcheck_tb.v" "${sources[@]}" "${models[@]}" \
    >"$work/compile.log" 2>&1 || { tail -n 20 "$work/compile.log"; fail "the RTL does not compile, see $work/compile.log"; }

timeout 600 vvp -n "$work/xcheck.vvp" >"$work/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out, see $work/run.log"

last=$(grep -E "^XCHECK (PASS|FAIL)" "$work/run.log" | tail -n 1)
if [ "$last" != "XCHECK PASS" ]; then
    grep "^XCHECK FAIL" "$work/run.log" | head -n 10
    last=${last#XCHECK FAIL: }
    fail "${last:-simulation ended without a verdict (exit $status)}, see $work/run.log"
fi
echo "XCHECK PASS"
