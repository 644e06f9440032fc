#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

build=${CI_BUILD:-build}
threads=${THREADS:-4}
passed=0
failed=0
failures=()
mkdir -p "$build/ci"

# Run one named check and count it
check() {
    local name=$1
    shift
    echo "== $name: $*"
    local start=$SECONDS
    if "$@" >"$build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $build/ci/$name.log:"
        tail -n 25 "$build/ci/$name.log" | sed 's/^/   | /'
    fi
}

# Require a signoff verdict line other than FAIL or ERROR
signoff_run() {
    signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Install what the checks use
check install bash scripts/install_tools.sh

# Model self-checks
check model python3 -m unittest discover -s model -p 'test_*.py' -v

# Function checks on RTL and testbenches
check slice_function signoff_run signoff/aps_slice.toml --only lock,design,bench,coverage,mutants
check top_function signoff_run signoff/aps_top.toml --only lock,design,bench,coverage,mutants
check revc_sources make revc_sources BUILD="$build"
check revc_function signoff_run signoff/aps_top_revc.toml --only design,bench,coverage,mutants

# Slice flow through placement, then its constraints on the placed database
check slice_place make place LEVEL=aps_slice BUILD="$build" THREADS="$threads"
check slice_floorplan_targets make check_floorplan LEVEL=aps_slice BUILD="$build" THREADS="$threads"
check slice_early signoff_run signoff/aps_slice.toml --early "$build/aps_slice/3_place.odb"

# Top constraints on its synthesized netlist
check top_synth make synth LEVEL=aps_top BUILD="$build" THREADS="$threads"
check top_early signoff_run signoff/aps_top.toml --early "$build/aps_top/1_synth.v"

echo
if [ "$failed" -gt 0 ]; then
    echo "failed checks: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
