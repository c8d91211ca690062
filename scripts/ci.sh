#!/usr/bin/env bash
# ---------------------------------------------------------------
# ci.sh  Landing checks with a pass and fail count
# ---------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s"
        tail -n 30 "$out/$name.log"
    fi
}

cases_current() {
    python3 model/gen_slice_cases.py
    python3 model/gen_top_cases.py
    git diff --exit-code --stat -- tests/cases
}

# function at both levels
step cases-current   cases_current
step slice-function  signoff run signoff/lsic_slice.toml --only lock,design,bench,mutants,coverage --out "$out/slice_function"
step top-function    signoff run signoff/lsic_top.toml   --only lock,design,bench,mutants,coverage,faults --out "$out/top_function"
step directed        make fill-once-check slice-directed-check top-directed-check

# slice through global placement
step slice-place     make slice-check
step floorplan-check make floorplan-check
step floorplan-bad   make test-floorplan-check
step slice-early     make slice-early CI_OUT="$out/slice_early"
step gds-vias        make test-gds-unique-vias
step wire-gaps       make test-wire-gaps

# top synthesis and its constraints
step top-synth       make top-synth SLICE_VIEW_STAGE=place
step top-early       make top-early SLICE_VIEW_STAGE=place CI_OUT="$out/top_early"

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
    exit 1
fi
