#!/usr/bin/env bash
# Runs each CI step as a make target and counts the results
set -u
cd "$(dirname "$0")/.."

steps=("$@")
passed=0
failed=0
failures=()
mkdir -p build/ci

for step in "${steps[@]}"; do
    start=$(date +%s)
    if make --no-print-directory "$step" >"build/ci/$step.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failures+=("$step")
    fi
    echo "$result $step ($(( $(date +%s) - start )) s)"
    if [ "$result" = FAIL ]; then
        tail -n 30 "build/ci/$step.log" | sed 's/^/    /'
    fi
done

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
