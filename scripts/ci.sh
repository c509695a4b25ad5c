#!/usr/bin/env bash
# runs every landing check and ends with a pass/fail count; any failed step fails the run
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status
passed=0
failed=0
failures=()
threads=${NUM_THREADS:-4}

# each step's output and its exit code with its time, under build/ci
run() {
    local name=$1
    shift
    local start=$(date +%s)
    "$@" > "build/ci/$name.log" 2>&1
    echo "$? $(( $(date +%s) - start ))" > "build/ci/$name.status"
}

verdict() {
    local name=$1
    local code=none seconds=?
    if [ -f "build/ci/$name.status" ]; then
        read -r code seconds < "build/ci/$name.status"
    fi
    if [ "$code" = 0 ]; then
        passed=$((passed + 1))
        echo "   pass in $seconds s: $(tail -n 1 "build/ci/$name.log")"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL in $seconds s, last lines of build/ci/$name.log:"
        tail -n 30 "build/ci/$name.log" 2>/dev/null | sed 's/^/   | /'
    fi
}

step() {
    echo "== $1: ${*:2}"
    run "$@"
    verdict "$1"
}

# Long steps run in background lanes, one after another within a lane, and their
# verdicts are printed once every lane is done.
later=()
lane() {
    local steps=$1
    shift
    echo "== $steps (in the background, one after another)"
    later+=($steps)
    "$@" &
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

# the ECO's patched sources, which its function groups read
step eco_source make NUM_THREADS="$threads" eco-source

# bench, coverage and mutants on the RTL of both levels, frozen and ECO, in two lanes
# beside the flow, each on four cores; each lane pairs a long top run with a short
# partition run
function_groups=lock,design,bench,coverage,mutants
eco_vars=(-D build=build/eco -D frozen=build)

top_then_quad_eco() {
    run function_top signoff run signoff/pdu_top.toml --only $function_groups -j 4 --out build/signoff/ci_top_function
    run function_quad_eco signoff run signoff/pdu_quad_eco.toml --only $function_groups "${eco_vars[@]}" -j 4 \
        --out build/signoff/ci_quad_eco_function
}
quad_then_top_eco() {
    run function_quad signoff run signoff/pdu_quad.toml --only $function_groups -j 4 --out build/signoff/ci_quad_function
    run function_top_eco signoff run signoff/pdu_top_eco.toml --only $function_groups "${eco_vars[@]}" -j 4 \
        --out build/signoff/ci_top_eco_function
}
lane "function_top function_quad_eco" top_then_quad_eco
lane "function_quad function_top_eco" quad_then_top_eco

# reference model and the partition against it
step model_selftest python3 model/test_pdu_model.py
step quad_model_check python3 tests/quad_model_check.py --build build/quad_model

# latency bound and unknown control outputs on the RTL
step latency python3 tests/latency_check.py
step xcheck python3 tests/xcheck.py

# the SRAM model's read of a word that port 0 writes in the same cycle
step sram_model python3 tests/sram_model_check.py

# the top's sustained round time with returned records, returns accepted before their
# job's first beat, and a ring reset around the core's capture of CONTROL, the first two
# also on the ECO's sources
step rate python3 tests/rate_check.py
step early_return python3 tests/early_return_check.py
step control_reset python3 tests/control_reset_check.py
step rate_eco python3 build/eco/source/tests/rate_check.py --build build/eco/rate
step early_return_eco python3 build/eco/source/tests/early_return_check.py --build build/eco/early_return

# the partition to its final views first
step flow_quad make NUM_THREADS="$threads" pdu_quad-repair pdu_quad-abstract

# The ECO's partition from the frozen one, beside the top's flow: synthesis of the
# patched RTL and the ECO stage, which routes and extracts, then its constraints and
# taps, equivalence with the patched RTL, its pins and outline against the frozen
# layout, and its scan chains. ECO_FROZEN is left empty, so that this make does not
# also build the frozen top, which the top's flow is building at the same time.
eco_partition() {
    run eco_flow make NUM_THREADS="$threads" eco ECO_FROZEN= \
        ECO_TARGETS="pdu_quad-synth pdu_quad-final pdu_quad-abstract"
    run eco_early signoff run signoff/pdu_quad_eco.toml --early build/eco/pdu_quad/6_final.def "${eco_vars[@]}" \
        -j "$threads" --out build/signoff/ci_quad_eco_early
    run eco_equiv make NUM_THREADS="$threads" eco ECO_FROZEN= ECO_TARGETS=pdu_quad-equiv
    run eco_frozen_layout python3 scripts/check_frozen_layout.py partition \
        --frozen-def build/pdu_quad/6_final.def --eco-def build/eco/pdu_quad/6_final.def \
        --frozen-lef build/pdu_quad/pdu_quad.lef --eco-lef build/eco/pdu_quad/pdu_quad.lef
    run eco_scan_quad python3 tests/scan_check.py pdu_quad --flow-build build/eco --frozen-build build --build build/eco/scan
}
lane "eco_flow eco_early eco_equiv eco_frozen_layout eco_scan_quad" eco_partition
eco_lane=$!

# the top through detailed routing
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
wait "$eco_lane"
step scan_top_eco python3 tests/scan_check.py pdu_top --netlist build/pdu_top/6_final.v \
    --partition-netlist build/eco/pdu_quad/6_final.v --frozen-build build --build build/eco/scan
step equiv_quad make NUM_THREADS="$threads" pdu_quad-equiv
step equiv_top make NUM_THREADS="$threads" pdu_top-equiv
own_step flat_timing make NUM_THREADS="$threads" flat-timing
own_step budgets_pdu_quad make NUM_THREADS="$threads" budgets
own_step sram_margin make NUM_THREADS="$threads" sram-margin

wait
for name in "${later[@]}"; do
    echo "== $name"
    verdict "$name"
done

echo
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
