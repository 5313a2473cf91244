#!/bin/bash
# checks of every landing; each step is a make target, and a step that can't run fails
#
# The layout steps and the function steps share no target, so they run in
# two lanes side by side, the function lane's output kept in
# build/ci/function.log and printed after the layout lane. A step of either
# lane that leaves no result, because its lane was stopped, counts as failed.
# The layout lane stops at the final DEF and its checks; the GDS is streamed
# by make finish and judged by the whole sign-off.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

run_lane() {
    local lane=$1
    shift
    local step name target start
    for step in "$@"; do
        name=${step%%=*}
        target=${step#*=}
        echo "=== $name: make $target ($(date -u +%H:%M:%S))"
        start=$SECONDS
        if make --no-print-directory "$target"; then
            echo "=== $name passed in $((SECONDS - start)) s"
            echo "$name passed" >> "build/ci/$lane.result"
        else
            echo "=== $name FAILED in $((SECONDS - start)) s"
            echo "$name FAILED" >> "build/ci/$lane.result"
        fi
    done
}

tools_steps=(tools=tools-check)
function_steps=(function=function reset=reset-x proofs=mutant-proofs-current units=bench-unit-checks)
layout_steps=(place=place early=early floorplan=check-floorplan routed=check-route equivalence=equivalence)

run_lane tools "${tools_steps[@]}"

run_lane function "${function_steps[@]}" > build/ci/function.log 2>&1 &
function_lane=$!
run_lane layout "${layout_steps[@]}"
wait "$function_lane"
echo "=== function lane"
cat build/ci/function.log

# tally
passed=0
failed=0
failures=()
for lane in tools function layout; do
    declare -n steps="${lane}_steps"
    for step in "${steps[@]}"; do
        name=${step%%=*}
        if grep -qx "$name passed" "build/ci/$lane.result" 2>/dev/null; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures+=("$name")
        fi
    done
    unset -n steps
done

[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
