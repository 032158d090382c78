#!/bin/bash
# Runs every CI step, even after a failure, and ends with a count line.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== ci step: $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== ci step $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== ci step $name FAILED in $((SECONDS - start)) s"
    fi
}

# MODEL AND BENCH
step model python3 model/test_model.py
step cases make check-cases
step function signoff run signoff/ullapool.toml --only lock,design,bench,coverage,mutants

# RELEASE 1.4 MODEL AND BENCH
# The patches applied to a copy of the sources, the cases regenerated, and the patched bench
step eco-cases make check-eco-cases
step eco-function signoff run signoff/ullapool_metal.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ullapool_metal_function

# RELEASE 1.5 GRADE
# The 1.2 GHz grade's lock, its flow from synthesis at 833 ps through placement, and the checks of
# the placed layout
step grade-lock signoff run signoff/ullapool_1200.toml --only lock --out build/signoff/ullapool_1200_lock
step grade-place make grade-place
step grade-floorplan make grade-check-floorplan
step grade-equivalence make grade-equivalence
step grade-early make grade-early

# RELEASE 1.6 DERIVATIVE
# The four-lane derivative's lock, its patched sources and bench, its flow from synthesis through
# placement, and the checks of the placed layout
step l4-sources make l4-sources
step l4-function signoff run signoff/ullapool_4lane.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ullapool_4lane_function
step l4-place make l4-place
step l4-floorplan make l4-check-floorplan
step l4-equivalence make l4-equivalence
step l4-early make l4-early

# FLOW TO PLACEMENT
step place make place
step floorplan make check-floorplan
step equivalence make equivalence
step early make early

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "ci: failed steps:$failures"
    exit 1
fi
