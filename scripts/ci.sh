#!/bin/bash
set -uo pipefail

passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    mkdir -p build/ci
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log"
    fi
}

# a sign-off verdict line decides, not only the exit code
signoff_partial() {
    local config="$1"
    local out="$2"
    shift 2
    mkdir -p "$(dirname "$out")"
    signoff run "$config" --out "$out" "$@" | tee "$out.log"
    tail -n 1 "$out.log" | grep -q '^SIGNOFF PARTIAL'
}

step lock signoff lock
step function-slice signoff_partial signoff/ltr_slice.toml build/signoff/ci-function-slice --only lock,design,bench,coverage,mutants -j 8
step function-top signoff_partial signoff/ltr_top.toml build/signoff/ci-function-top --only lock,design,bench,coverage,mutants -j 8
step shape-cases make check-shape-cases
step synth-slice make synth-slice
step synth-top make synth-top
step place-slice make build/pnr/ltr_slice/5_scan_stitch.odb
step floorplan-slice make check-floorplan-slice
step floorplan-cases make check-floorplan-cases
step shape make check-shape
step equivalence-slice make eq-slice-placed
step early-slice make early-slice EARLY_SLICE=build/pnr/ltr_slice/5_scan_stitch.def
step early-top make early-top

echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
