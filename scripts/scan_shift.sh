#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh  shift simulation through every scan chain
# ==============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

odb=${1:-build/flow/results/ihp-sg13g2/oneida_rfi/base/6_final.odb}
work=${2:-build/checks/scan}
extra_bits=256

fail() {
    echo "scan_shift: FAIL $*"
    exit 1
}

# ------------------------------------------------------------------------------
# Tools and models
# ------------------------------------------------------------------------------

for tool in openroad iverilog vvp; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$odb" ] || fail "no database $odb"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=(
    "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for model in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "${sram_models[@]}"; do
    [ -f "$model" ] || fail "no model $model"
done

mkdir -p "$work"
rm -f "$work"/{netlist.v,chains.txt,shift.vvp,netlist.log,compile.log,shift.log}

# The kit's flip-flop models switch Q in zero time, so in Icarus a flip-flop
# deeper in the clock tree takes its neighbour's new value. A copy of the
# models in the build folder gives Q and Q_N 100 ps.
sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #(0.1) (Q_N, int_fwire_IQN);/' \
    "$cells/sg13g2_stdcell.v" >"$work/sg13g2_stdcell_delayed.v"
delayed=$(grep -c 'buf #(0.1) (Q' "$work/sg13g2_stdcell_delayed.v")
undelayed=$(grep -cE 'buf \(Q(_N)?, int_fwire_IQN?\)' "$work/sg13g2_stdcell_delayed.v")
[ "$delayed" -gt 0 ] && [ "$undelayed" -eq 0 ] || fail "flip-flop outputs in the kit's models not recognized ($delayed delayed, $undelayed left)"

# ------------------------------------------------------------------------------
# Netlist and traced chains
# ------------------------------------------------------------------------------

SCAN_ODB=$odb SCAN_NETLIST=$work/netlist.v SCAN_CHAINS=$work/chains.txt \
    openroad -no_init -no_splash -exit scripts/scan_netlist.tcl >"$work/netlist.log" 2>&1
status=$?
grep '^scan_netlist:' "$work/netlist.log"
[ $status -eq 0 ] || fail "netlist step exited with $status, see $work/netlist.log"
[ -s "$work/chains.txt" ] || fail "no chains traced"

plusargs=()
longest=0
while read -r chain length inversions; do
    [[ $chain =~ ^[0-9]+$ && $length =~ ^[0-9]+$ && $inversions =~ ^[0-9]+$ ]] || fail "unparsed chain line '$chain $length $inversions'"
    [ $((inversions % 2)) -eq 0 ] || fail "chain $chain inverts its data"
    plusargs+=("+length$chain=$length")
    [ "$length" -gt "$longest" ] && longest=$length
done <"$work/chains.txt"
[ ${#plusargs[@]} -eq 9 ] || fail "${#plusargs[@]} chains traced, 9 expected"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

iverilog -g2012 -gno-specify -DFUNCTIONAL -s scan_shift_tb -o "$work/shift.vvp" \
    scripts/scan_shift_tb.v "$work/netlist.v" "$work/sg13g2_stdcell_delayed.v" "$cells/sg13g2_udp.v" \
    "${sram_models[@]}" >"$work/compile.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "iverilog exited with $status, see $work/compile.log"

cycles=$((longest + extra_bits))
vvp -n "$work/shift.vvp" "+cycles=$cycles" "${plusargs[@]}" >"$work/shift.log" 2>&1
status=$?
grep -E '^chain [0-9]' "$work/shift.log"
[ $status -eq 0 ] || fail "vvp exited with $status, see $work/shift.log"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

reported=$(grep -cE '^chain [0-9]+ +traced [0-9]+ +shifted -?[0-9]+ +compared [0-9]+ bits +(ok|MISMATCH)$' "$work/shift.log")
[ "$reported" -eq 9 ] || fail "$reported of 9 chain results in $work/shift.log"
grep -q 'BENCH FAIL' "$work/shift.log" && fail "$(grep -c MISMATCH "$work/shift.log") of 9 chains do not shift their traced length"
[ "$(tail -n 2 "$work/shift.log" | grep -c '^BENCH PASS$')" -eq 1 ] || fail "no verdict in $work/shift.log"
echo "scan_shift: PASS 9 chains shift $cycles cycles at their traced lengths"
