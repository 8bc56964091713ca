#!/bin/bash
# Runs the landing checks one after the other, keeps going after a failure, and
# ends with one summary line. Each check's output is kept in build/ci.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s"
        tail -n 25 "build/ci/$name.log"
    fi
}

signoff_verdict() {
    local config=$1
    local out=$2
    shift 2
    signoff run "$config" "$@" --out "$out"
    local status=$?
    test $status -eq 0
}

step function signoff_verdict signoff/fce_wide.toml build/ci/function \
    --only "${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}" -j 4
step base-bench signoff_verdict signoff/fce.toml build/ci/base_bench --only lock,design,bench -j 4
step lane-hold make lane-hold-sim
step flow make ci-flow
step spares make spare-check
step equivalence make equiv
step synchronizers make sync-check SYNC_DB=build/layout/4_place.odb
step slvt make slvt SLVT_INPUTS="build/synth/fce_wide_top.v build/layout/placed.v"
step early signoff_verdict signoff/fce_wide.toml build/ci/early --early build/layout/4_place.def -j 4

for name in "${failures[@]}"; do
    echo "ci: failed: $name"
done
echo "ci: $passed passed, $failed failed"
test $failed -eq 0
