#!/usr/bin/env bash
# ==============================================================================
# run_checks.sh  runs the CI checks and counts the results
# ==============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

run_check() {
    local name=$1
    shift
    local log="build/ci/${name}.log"
    mkdir -p build/ci
    echo "=== ${name}: $*"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "    pass (${name}, $((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAIL (${name}, $((SECONDS - start)) s), last lines of ${log}:"
        tail -n 30 "$log" | sed 's/^/    | /'
    fi
}

# signoff's verdict line decides; PARTIAL is the best verdict of a partial run
signoff_partial() {
    "$@" | tee /dev/stderr | tail -n 1 | grep -q "SIGNOFF PARTIAL"
}

for check in ${CHECKS:-function xcheck unit place early floorplan}; do
    case $check in
        function)  run_check function signoff_partial signoff run signoff/oneida_rfi.toml --only lock,design,bench,coverage,mutants ;;
        xcheck)    run_check xcheck bash scripts/xcheck.sh ;;
        unit)      run_check unit bash scripts/unit_checks.sh ;;
        place)     run_check place make place ;;
        early)     run_check early signoff_partial signoff run signoff/oneida_rfi.toml --early build/flow/results/ihp-sg13g2/oneida_rfi/base/3_place.odb ;;
        floorplan) run_check floorplan make check-floorplan ;;
        *)         echo "unknown check $check"; failed=$((failed + 1)) ;;
    esac
done

[ "${#failures[@]}" -gt 0 ] && echo "failed: ${failures[*]}"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
