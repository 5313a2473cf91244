#!/bin/bash
# checks of every landing; each step is a make target, and a step that can't run fails
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

step tools make tools-check
step function make function
step place make place
step early make early
step floorplan make check-floorplan
step route make finish
step routed make check-route
step equivalence make equivalence
step reset make reset-x
step proofs make mutant-proofs-current
step units make bench-unit-checks

[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
