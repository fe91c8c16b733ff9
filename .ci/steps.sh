#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and closes with a count.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== $name: $*"
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - started)) s, last lines:"
        tail -n 40 "build/ci/$name.log"
    fi
}

THREADS=${THREADS:-4}

# FUNCTION
step signoff-function signoff run signoff/solano_tme.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-function -j "$THREADS"

# RELEASE 1.1 PATCH
# The patched RTL, model and testbench, under the ECO configuration
step patch-sources make patch-sources
step signoff-patch-function signoff run signoff/solano_tme_eco.toml --only lock,design,bench,mutants \
    --out build/signoff/ci-patch-function -j "$THREADS"

# LAYOUT THROUGH PLACEMENT
step place make place THREADS="$THREADS"
step check-floorplan make check-floorplan THREADS="$THREADS"
step check-floorplan-bad make check-floorplan-bad THREADS="$THREADS"
step check-stage-bad make check-stage-bad THREADS="$THREADS"
step equiv-placed make equiv-placed THREADS="$THREADS"
step scan-shift make scan-shift NETLIST=build/flow/6_place/solano_tme.v THREADS="$THREADS"
step scan-shift-bad make scan-shift-bad NETLIST=build/flow/6_place/solano_tme.v THREADS="$THREADS"
step early make early EARLY_INPUT=build/flow/6_place/solano_tme.def THREADS="$THREADS"

# 1 GHZ GRADE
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

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
