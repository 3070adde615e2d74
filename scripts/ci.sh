#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

# Run one named step and count it
step() {
    local name="$1"
    shift
    echo "ci: step $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: step $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: step $name FAILED in $((SECONDS - start)) s"
    fi
}

step model-tests          python3 -m pytest -q model/test_model.py
step cases-current        make cases-check
step function-top         make signoff-function LEVEL=echo_canceller
step function-partition   make signoff-function LEVEL=carrier_canceller
step partition-place      make carrier_canceller-place
step partition-equivalent make carrier_canceller-equivalence-placed
step early-partition      make signoff-early LEVEL=carrier_canceller
step early-top            make signoff-early LEVEL=echo_canceller
step floorplan-check      make floorplan-check
step floorplan-check-bad  make floorplan-check-bad
step placed-check-bad     make placed-check-bad
step em-check-bad         make em-check-bad
step measure-bad          make floorplan-measure-bad
step delay-path-bad       make delay-path-check-bad
step step-recovery-bad    make step-recovery-bad

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
