#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

# Step logs and results
LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"
STEPS="partition-place early-partition placed-check-bad partition-equivalent floorplan-check spares-check-bad function-top
    function-partition early-top step-recovery-bad reset-window-bad bridge-reset-skew bridge-reset-skew-bad model-tests
    cases-current floorplan-check-bad em-check-bad measure-bad delay-path-bad"

# Run one named step into its own log and note its result
step() {
    local name="$1"
    shift
    echo "ci: step $name started: $*"
    local start=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1 < /dev/null; then
        echo "PASS $((SECONDS - start))" > "$LOGS/$name.result"
        echo "ci: step $name passed in $((SECONDS - start)) s"
    else
        echo "FAIL $((SECONDS - start))" > "$LOGS/$name.result"
        echo "ci: step $name FAILED in $((SECONDS - start)) s"
    fi
}

# Lanes
# Every step that takes THREADS (8) threads runs in the first lane, one at a time, so that two of them never
# share the 15 cores. The others hold at most 7 between them, because the model's tests run 3 processes, the
# equivalence checker keeps about 2 cores busy and the remaining steps are single-threaded scripts or simulations
# on one thread.
# Make runs that read the partition's stage keys are never concurrent, because each rewrites the keys; the
# placed partition's own checks therefore start only once the last of the first lane's runs on it has ended.
# Job control gives each lane a process group of its own, which the trap below stops whole.
set -m
lanes=()
{
    step partition-place      make carrier_canceller-place
    step early-partition      make signoff-early LEVEL=carrier_canceller
    step placed-check-bad     make placed-check-bad
    {
        step partition-equivalent make carrier_canceller-equivalence-placed
        step floorplan-check      make floorplan-check
        step spares-check-bad     make spares-check-bad
    } &
    step function-top         make signoff-function LEVEL=echo_canceller
    step function-partition   make signoff-function LEVEL=carrier_canceller
    step early-top            make signoff-early LEVEL=echo_canceller
    step step-recovery-bad    make step-recovery-bad
    step reset-window-bad     make reset-window-bad
    wait
} &
lanes+=($!)
{
    step model-tests          python3 -m pytest -q model/test_model.py
} &
lanes+=($!)
{
    step cases-current        make cases-check
    step floorplan-check-bad  make floorplan-check-bad
    step em-check-bad         make em-check-bad
    step measure-bad          make floorplan-measure-bad
    step delay-path-bad       make delay-path-check-bad
    step bridge-reset-skew    make bridge-reset-skew
    step bridge-reset-skew-bad make bridge-reset-skew-bad
} &
lanes+=($!)

# Stop every lane when CI is stopped
trap 'kill -- $(printf -- "-%s " "${lanes[@]}") 2>/dev/null; exit 130' INT TERM
wait

# Steps that ran but are missing from the list above still count
for result in "$LOGS"/*.result; do
    name="$(basename "$result" .result)"
    case " $(echo $STEPS) " in *" $name "*) ;; *) STEPS="$STEPS $name" ;; esac
done

# Logs of every step
for name in $STEPS; do
    echo "ci: ---- log of $name ----"
    cat "$LOGS/$name.log" 2>/dev/null
done

# Summary, with the end of each failed step's log
passed=0
failed=0
failures=""
echo "ci: summary"
for name in $STEPS; do
    result="FAIL -"
    [ -f "$LOGS/$name.result" ] && result="$(cat "$LOGS/$name.result")"
    printf 'ci:   %-4s %-22s %5s s\n' ${result% *} "$name" "${result#* }"
    if [ "${result% *}" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $name"
    fi
done
for name in $failures; do
    echo "ci: ---- end of the log of $name ($LOGS/$name.log) ----"
    tail -30 "$LOGS/$name.log" 2>/dev/null || echo "ci: $name wrote no log"
done
echo "ci: total $SECONDS s"
echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
