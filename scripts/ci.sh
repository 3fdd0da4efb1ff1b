#!/usr/bin/env bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."

NUM_CORES=${NUM_CORES:-8}
passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    echo "ci: $name"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

mkdir -p build/ci

# Model and vectors
step model-check make --no-print-directory model-check

# Locked limits, function, coverage and mutants
step signoff-lock signoff lock
step signoff-slice-function signoff run signoff/sf_slice.toml --only lock,design,bench,coverage,mutants -j "$NUM_CORES" --out build/ci/signoff-slice-function
step signoff-top-function signoff run signoff/sf_top.toml --only lock,design,bench,coverage,mutants -j "$NUM_CORES" --out build/ci/signoff-top-function

# Four-state reset simulation
step sim-reset4 make --no-print-directory sim-reset4

# Slice flow through placement, and the floorplan and scan targets
step slice-place make --no-print-directory slice-place NUM_CORES="$NUM_CORES"
step slice-floorplan-check make --no-print-directory slice-check NUM_CORES="$NUM_CORES"

# Constraints before routing at every level
step top-synth make --no-print-directory top-synth NUM_CORES="$NUM_CORES"
step signoff-slice-early signoff run signoff/sf_slice.toml --early build/flow/results/asap7/sf_slice/base/3_place.odb -j "$NUM_CORES" --out build/ci/signoff-slice-early
step signoff-top-early signoff run signoff/sf_top.toml --early build/flow/results/asap7/sf_top/base/1_2_yosys.v -j "$NUM_CORES" --out build/ci/signoff-top-early

if [ $failed -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
