#!/usr/bin/env bash
# ============================================================================
#  check.sh   Landing checks from the model to the routed layout
# ============================================================================
# Every step runs even after an earlier one fails, so that one landing shows
# every problem. A step that cannot run counts as failed.
set -uo pipefail
cd "$(dirname "$0")/.."

LOG_DIR=build/check
mkdir -p "$LOG_DIR"
passed=0
failed=0
failed_steps=()

step() {
    local name=$1
    shift
    local log="$LOG_DIR/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        printf '%-28s PASS  %5d s\n' "$name" $((SECONDS - start))
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        printf '%-28s FAIL  %5d s  (%s)\n' "$name" $((SECONDS - start)) "$log"
        tail -25 "$log" | sed 's/^/    /'
    fi
}

# signoff run exits 0 on PARTIAL and OPEN too, so the verdict line is read
signoff_step() {
    local log=$1
    shift
    signoff run "$@" > "$log.out" 2>&1
    local status=$?
    cat "$log.out"
    [ $status -eq 0 ] || return 1
    tail -1 "$log.out" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# ----------------------------------------------------------------------------
#  Reference model
# ----------------------------------------------------------------------------
step model-tests python3 -m pytest model -q
step eco-source make eco-source
step eco-model-tests python3 -m pytest build/eco/src/model -q
step eco-peak-bench make eco-peak-bench
step bench-run-demo make bench-run-demo

# ----------------------------------------------------------------------------
#  Design, lock, testbench, coverage and mutants
# ----------------------------------------------------------------------------
# These runs take longest and need nothing from the layout, so they go on in
# the background while the layout is built.
background_step() {
    local name=$1
    shift
    ( start=$SECONDS
      "$@" > "$LOG_DIR/$name.log" 2>&1
      echo "$? $((SECONDS - start))" > "$LOG_DIR/$name.status" ) &
}

collect_step() {
    local name=$1
    local log="$LOG_DIR/$name.log"
    local status=1
    local seconds=0
    if [ -f "$LOG_DIR/$name.status" ]; then
        read -r status seconds < "$LOG_DIR/$name.status"
    fi
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        printf '%-28s PASS  %5d s\n' "$name" "$seconds"
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        printf '%-28s FAIL  %5d s  (%s)\n' "$name" "$seconds" "$log"
        tail -25 "$log" | sed 's/^/    /'
    fi
}

rm -f "$LOG_DIR"/*.status
background_step part-function signoff_step "$LOG_DIR/part-function" signoff/tse_part.toml \
    --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/ci-part-function
background_step top-function signoff_step "$LOG_DIR/top-function" signoff/tse_top.toml \
    --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/ci-top-function
background_step eco-function signoff_step "$LOG_DIR/eco-function" signoff/tse_top_eco.toml \
    --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/ci-eco-function

# ----------------------------------------------------------------------------
#  Layout at full size
# ----------------------------------------------------------------------------
step part-layout make part-route
step top-layout make top-route
step eco-layout make eco-route eco-netlist
step floorplan-check make check-floorplan

# ----------------------------------------------------------------------------
#  Routed layouts against the flow's own reports
# ----------------------------------------------------------------------------
step part-route-check python3 flow/scripts/check_route.py tse_part build/tse_part signoff/pending
step top-route-check python3 flow/scripts/check_route.py tse_top build/tse_top signoff/pending
step eco-route-check make eco-route-check
step route-check-demo make route-check-demo
step eco-route-check-demo make eco-route-check-demo

# ----------------------------------------------------------------------------
#  Constraints on the placed layouts, and on the ECO top's routed one
# ----------------------------------------------------------------------------
step part-early signoff_step "$LOG_DIR/part-early" signoff/tse_part.toml \
    --early build/tse_part/3_place.def --out build/signoff/ci-part-early
step top-early signoff_step "$LOG_DIR/top-early" signoff/tse_top.toml \
    --early build/tse_top/3_place.def --out build/signoff/ci-top-early
step eco-early signoff_step "$LOG_DIR/eco-early" signoff/tse_top_eco.toml \
    --early build/tse_top_eco/final.def --out build/signoff/ci-eco-early

# ----------------------------------------------------------------------------
#  Routed netlists against the RTL
# ----------------------------------------------------------------------------
step part-equivalence make part-equiv
step top-equivalence make top-equiv
step score-sum-equivalence make top-sum-equiv
step part-sum-equivalence make part-sum-equiv
step eco-equivalence make eco-equiv
step eco-equivalence-demo make eco-equiv-fault

wait
collect_step part-function
collect_step top-function
collect_step eco-function

# ----------------------------------------------------------------------------
#  Summary
# ----------------------------------------------------------------------------
if [ $failed -gt 0 ]; then
    echo "failed steps: ${failed_steps[*]}"
fi
echo "check: $passed passed, $failed failed"
[ $failed -eq 0 ]
