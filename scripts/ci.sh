#!/usr/bin/env bash
# runs every landing check and ends with a pass/fail count; any failed step fails the run
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()
threads=${NUM_THREADS:-4}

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

# a long step in the background, with its verdict collected by collect
background() {
    local name=$1
    shift
    echo "== $name (in the background): $*"
    ( "$@" > "build/ci/$name.log" 2>&1; echo $? > "build/ci/$name.status" ) &
}

collect() {
    local name=$1
    wait
    echo "== $name"
    if [ "$(cat "build/ci/$name.status" 2>/dev/null)" = "0" ]; then
        passed=$((passed + 1))
        echo "   pass: $(tail -n 1 "build/ci/$name.log")"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL, last lines of build/ci/$name.log:"
        tail -n 30 "build/ci/$name.log" | sed 's/^/   | /'
    fi
}

# a project check whose miss is listed in signoff/pending under its key counts as open, not failed
listed() {
    grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

own_step() {
    local key=$1
    shift
    if listed "$key"; then
        echo "== $key is listed as open in signoff/pending"
        if "$@" > "build/ci/$key.log" 2>&1; then
            failed=$((failed + 1))
            failures+=("$key (passes, but is still listed)")
            echo "   FAIL: passes now, so its row in signoff/pending must go"
        else
            echo "   open: $(tail -n 1 "build/ci/$key.log")"
        fi
    else
        step "$key" "$@"
    fi
}

# reference model and the partition against it
step model_selftest python3 model/test_pdu_model.py
step quad_model_check python3 tests/quad_model_check.py --build build/quad_model

# latency bound and unknown control outputs on the RTL
step latency python3 tests/latency_check.py
step xcheck python3 tests/xcheck.py

# the SRAM model's read of a word that port 0 writes in the same cycle
step sram_model python3 tests/sram_model_check.py

# bench and mutants on the RTL
# they run beside the flow, each on four cores
rm -f build/ci/*.status
background function_top signoff run signoff/pdu_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_top_function
background function_quad signoff run signoff/pdu_quad.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_quad_function

# both levels at full size through detailed routing, the partition to its final views first
step flow_quad make NUM_THREADS="$threads" pdu_quad-repair pdu_quad-abstract
step flow_top make NUM_THREADS="$threads" pdu_top-repair

# constraints and taps on the placed layouts and the floorplan targets
step early_quad signoff run signoff/pdu_quad.toml --early build/pdu_quad/3_place.def -j "$threads" --out build/signoff/ci_quad_early
step early_top signoff run signoff/pdu_top.toml --early build/pdu_top/3_place.def -j "$threads" --out build/signoff/ci_top_early
own_step floorplan_pdu_quad python3 scripts/check_floorplan.py pdu_quad --def build/pdu_quad/3_place.def
own_step floorplan_pdu_top python3 scripts/check_floorplan.py pdu_top --def build/pdu_top/3_place.def

# the top's final stage, whose routed repair ends the flow; then the flow's figures,
# scan chains and equivalence on the final netlists, and both levels timed flat, with
# the partition's budgets in its four placements, and the SRAM paths at twice the
# macro's typical delay
step flow_final make NUM_THREADS="$threads" pdu_top-final
step flow_gate python3 scripts/flow_gate.py pdu_quad pdu_top
step scan_quad python3 tests/scan_check.py pdu_quad --netlist build/pdu_quad/6_final.v
step scan_top python3 tests/scan_check.py pdu_top --netlist build/pdu_top/6_final.v --partition-netlist build/pdu_quad/6_final.v
step equiv_quad make NUM_THREADS="$threads" pdu_quad-equiv
step equiv_top make NUM_THREADS="$threads" pdu_top-equiv
own_step flat_timing make NUM_THREADS="$threads" flat-timing
own_step budgets_pdu_quad make NUM_THREADS="$threads" budgets
own_step sram_margin make NUM_THREADS="$threads" sram-margin

collect function_top
collect function_quad

echo
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
