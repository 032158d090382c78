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
step bounds make check-bounds

# RELEASE 1.4 SOURCES
# The patches applied to a copy of the sources and the cases regenerated
step eco-cases make check-eco-cases

# The 1.4 sources at three lanes, in the bench of 1.4, before the derivative renews their stamp
step three-lanes make three-lanes

# RELEASE 1.6 DERIVATIVE
# The four-lane derivative's lock, its patched sources and bench, the saturation reach of both
# sizes, its flow from synthesis through placement, and the checks of the placed layout. It runs beside the base block's steps to keep CI
# within its time. It starts once the 1.4 sources stand, and the grade's steps wait for it, since
# both makes renew the stamp of those sources.
derivative() {
    passed=0
    failed=0
    failures=""
    step l4-sources make l4-sources
    step l4-function signoff run signoff/ullapool_4lane.toml --only lock,design,bench,coverage,mutants \
        --out build/signoff/ullapool_4lane_function
    step clips make clips
    step l4-clips make l4-clips
    step l4-place make l4-place
    step l4-floorplan make l4-check-floorplan
    step l4-equivalence make l4-equivalence
    step l4-early make l4-early
    echo "$passed $failed$failures" > build/ci_derivative.count
}
mkdir -p build
rm -f build/ci_derivative.count
derivative > build/ci_derivative.log 2>&1 &
derivative_pid=$!

# BASE BLOCK BENCH
step function signoff run signoff/ullapool.toml --only lock,design,bench,coverage,mutants

# RELEASE 1.4 BENCH
step eco-function signoff run signoff/ullapool_metal.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ullapool_metal_function

# FLOW TO PLACEMENT
step place make place
step floorplan make check-floorplan
step equivalence make equivalence
step early make early

# The derivative's log and counts join the others', and a derivative that ended without its count fails
wait $derivative_pid
cat build/ci_derivative.log
if [ -f build/ci_derivative.count ]; then
    read -r derivative_passed derivative_failed derivative_failures < build/ci_derivative.count
    passed=$((passed + derivative_passed))
    failed=$((failed + derivative_failed))
    failures="$failures ${derivative_failures:-}"
else
    failed=$((failed + 1))
    failures="$failures derivative"
fi

# RELEASE 1.5 GRADE
# The 1.2 GHz grade's lock, its flow from synthesis at 833 ps through placement, and the checks of
# the placed layout
step grade-lock signoff run signoff/ullapool_1200.toml --only lock --out build/signoff/ullapool_1200_lock
step grade-place make grade-place
step grade-floorplan make grade-check-floorplan
step grade-equivalence make grade-equivalence
step grade-early make grade-early

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "ci: failed steps:$failures"
    exit 1
fi
