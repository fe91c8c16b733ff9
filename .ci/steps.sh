#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and closes with a count.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.results

# Each lane appends one line a step to its own results file, since the
# function lane runs in a subshell and cannot count into this shell.
step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== $name: $*"
    if "$@" >"build/ci/$name.log" 2>&1; then
        echo "pass $name" >>"$results"
        echo "--- $name passed in $((SECONDS - started)) s"
    else
        echo "FAIL $name" >>"$results"
        echo "--- $name FAILED in $((SECONDS - started)) s, last lines:"
        tail -n 40 "build/ci/$name.log"
    fi
}

THREADS=${THREADS:-4}
ci_started=$SECONDS

# FUNCTION LANES
# The sign-off function runs need no layout, so they run in two lanes in
# the background beside the layout lane, each step at THREADS: releases
# 1.0.1 and 1.1 and the sweep order runs in one, release 1.3 in the other,
# whose mutant draw on the longer bench takes about as long.
# Sign-off's bench check runs the patched 1.3 bench, so the lane does not
# build it a second time with make metal-sim.
# Each lane's output is printed when it ends.
function_lane() {
    results=build/ci/function.results
    local started=$SECONDS

    step signoff-function signoff run signoff/solano_tme.toml --only lock,design,bench,coverage,mutants \
        --out build/signoff/ci-function -j "$THREADS"

    # Release 1.1 patch
    step patch-sources make patch-sources
    step signoff-patch-function signoff run signoff/solano_tme_eco.toml --only lock,design,bench,mutants \
        --out build/signoff/ci-patch-function -j "$THREADS"

    # Sweep order fix on the sources of releases 1.1 and 1.3: the new run
    # fails on them as they are, and every run passes with the fix
    step timing-compare-bad make timing-compare-bad
    step order-sim-bad make order-sim-bad THREADS="$THREADS"
    step grade-order-sim-bad make GRADE=1ghz order-sim-bad THREADS="$THREADS"
    step order-sim make order-sim THREADS="$THREADS"
    step grade-order-sim make GRADE=1ghz order-sim THREADS="$THREADS"

    echo "end" >>"$results"
    echo "--- function lane: $((SECONDS - started)) s"
}

metal_lane() {
    results=build/ci/metal.results
    local started=$SECONDS

    step metal-sources make GRADE=1ghz metal-sources
    step signoff-metal-function signoff run signoff/solano_tme_1ghz_eco.toml --only lock,design,bench,mutants \
        --out build/signoff/ci-metal-function -j "$THREADS"

    echo "end" >>"$results"
    echo "--- metal lane: $((SECONDS - started)) s"
}

function_lane >build/ci/function-lane.log 2>&1 &
function_pid=$!
echo "=== function lane started in the background, log build/ci/function-lane.log"
metal_lane >build/ci/metal-lane.log 2>&1 &
metal_pid=$!
echo "=== metal lane started in the background, log build/ci/metal-lane.log"

# LAYOUT LANE
results=build/ci/layout.results
layout_started=$SECONDS

# Layout through placement
step place make place THREADS="$THREADS"
step check-floorplan make check-floorplan THREADS="$THREADS"
step check-floorplan-bad make check-floorplan-bad THREADS="$THREADS"
step check-stage-bad make check-stage-bad THREADS="$THREADS"
step equiv-placed make equiv-placed THREADS="$THREADS"
step scan-shift make scan-shift NETLIST=build/flow/6_place/solano_tme.v THREADS="$THREADS"
step scan-shift-bad make scan-shift-bad NETLIST=build/flow/6_place/solano_tme.v THREADS="$THREADS"
step early make early EARLY_INPUT=build/flow/6_place/solano_tme.def THREADS="$THREADS"

# 1 GHz grade
# Release 1.1's sources at 1,000 ps, in build/1ghz, through placement
step grade-sources make GRADE=1ghz patch-sources
step grade-function signoff run signoff/solano_tme_1ghz.toml --only lock,design \
    --out build/signoff/ci-grade-function -j "$THREADS"
step grade-place make GRADE=1ghz place THREADS="$THREADS"
step grade-check-floorplan make GRADE=1ghz check-floorplan THREADS="$THREADS"
step grade-check-floorplan-bad make GRADE=1ghz check-floorplan-bad THREADS="$THREADS"
step grade-equiv-placed make GRADE=1ghz equiv-placed THREADS="$THREADS"
step grade-scan-shift make GRADE=1ghz scan-shift NETLIST=build/1ghz/flow/6_place/solano_tme.v THREADS="$THREADS"
step grade-early make GRADE=1ghz early EARLY_INPUT=build/1ghz/flow/6_place/solano_tme.def THREADS="$THREADS"

echo "end" >>"$results"
echo "--- layout lane: $((SECONDS - layout_started)) s"

# COUNT
wait "$function_pid"
echo "=== function lane"
cat build/ci/function-lane.log
wait "$metal_pid"
echo "=== metal lane"
cat build/ci/metal-lane.log

cat build/ci/function.results build/ci/metal.results build/ci/layout.results >build/ci/all.results 2>/dev/null
passed=$(grep -c '^pass ' build/ci/all.results)
failed=$(grep -c '^FAIL ' build/ci/all.results)
mapfile -t failures < <(sed -n 's/^FAIL //p' build/ci/all.results)

# A lane that stopped before its last step counts as one more failure
for lane in function metal layout; do
    if ! grep -qx end "build/ci/$lane.results" 2>/dev/null; then
        failed=$((failed + 1))
        failures+=("$lane-lane")
        echo "the $lane lane stopped before its last step"
    fi
done

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed in $((SECONDS - ci_started)) s"
[ "$failed" -eq 0 ]
