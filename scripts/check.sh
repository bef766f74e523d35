#!/usr/bin/env bash
# Landing checks
set -uo pipefail

cd "$(dirname "$0")/.."
jobs=${CHECK_JOBS:-8}
passed=0
failed=0
failures=()

# Run one check and count it
check() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED in $((SECONDS - start)) s"
    fi
}

check model make model-test
check function signoff run signoff/greylock_dbe.toml --only lock,design,bench,mutants -j "$jobs" --out build/signoff/check_function
check flow make ci-flow
check early signoff run signoff/greylock_dbe.toml --early build/greylock_dbe/place_global/greylock_dbe.odb -j "$jobs" --out build/signoff/check_early
check xcheck make xcheck
check eco1-function sh -c "make eco1-sources && signoff run signoff/greylock_dbe_eco1.toml --only lock,design,bench -j $jobs --out build/signoff/check_eco1_function"
check eco1-early sh -c "make eco1-synth && signoff run signoff/greylock_dbe_eco1.toml --early build/greylock_dbe_eco1/synth/greylock_dbe.v -j $jobs --out build/signoff/check_eco1_early"
check eco1-xcheck make eco1-xcheck
check eco2-function sh -c "make eco2-sources && signoff run signoff/greylock_dbe_eco2.toml --only lock,design,bench -j $jobs --out build/signoff/check_eco2_function"
check eco2-early sh -c "make eco2-synth && signoff run signoff/greylock_dbe_eco2.toml --early build/greylock_dbe_eco2/synth/greylock_dbe.v -j $jobs --out build/signoff/check_eco2_early"
check eco2-xcheck make eco2-xcheck
check eco2-link-abort make eco2-link-abort eco2-link-abort-selftest

echo "failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
