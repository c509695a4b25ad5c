#!/usr/bin/env bash
# runs every landing check and ends with a pass/fail count; any failed step fails the run
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()
threads=${NUM_THREADS:-8}

step() {
    local name=$1
    shift
    echo "== $name: $*"
    local start=$(date +%s)
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass in $(( $(date +%s) - start )) s: $(tail -n 1 "build/ci/$name.log")"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL in $(( $(date +%s) - start )) s, last lines of build/ci/$name.log:"
        tail -n 30 "build/ci/$name.log" | sed 's/^/   | /'
    fi
}

# reference model and the partition against it
step model_selftest python3 model/test_pdu_model.py
step quad_model_check python3 tests/quad_model_check.py --build build/quad_model

# bench and mutants on the RTL
step function_top signoff run signoff/pdu_top.toml --only lock,design,bench,mutants -j "$threads" --out build/signoff/ci_top_function
step function_quad signoff run signoff/pdu_quad.toml --only lock,design,bench,mutants -j "$threads" --out build/signoff/ci_quad_function

# partition flow at full size, then its constraints, floorplan and equivalence
step flow_quad make NUM_THREADS="$threads" pdu_quad-route
step early_quad signoff run signoff/pdu_quad.toml --early build/pdu_quad/3_place.def --out build/signoff/ci_quad_early
step floorplan_quad python3 scripts/check_floorplan.py pdu_quad --def build/pdu_quad/3_place.def
step equiv_quad make NUM_THREADS="$threads" pdu_quad-equiv

echo
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
