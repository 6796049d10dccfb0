#!/bin/bash
set -uo pipefail

passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    local log="build/signoff-all/$name.log"
    local start=$SECONDS
    mkdir -p build/signoff-all
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log"
    fi
}

# only SIGNOFF PASS is a pass; OPEN still leaves the level unsigned
# SIGNOFF_ARGS=--record renews runs/signoff.csv from these runs
signoff_whole() {
    local config="$1"
    local out="$2"
    mkdir -p "$(dirname "$out")"
    signoff run "$config" --out "$out" ${SIGNOFF_ARGS:-} | tee "$out.log"
    tail -n 1 "$out.log" | grep -q '^SIGNOFF PASS'
}

# The project's own checks that read no sign-off report, run in a subshell beside the top's
# sign-off, whose last hour or so is two single-threaded constraint audits. The subshell
# writes its counts to a file, because its variables do not reach this shell.
own_checks() {
    step input-hold make check-input-hold
    step handoff make handoff
    step liberty-input-hold make check-liberty-input-hold
    step spares make check-spares
    step clock-rule make check-clock-rule
    step memory-pins make memory-pins-slice
    step shape make check-shape
    step floorplan-slice make check-floorplan-slice
    step scan-slice make check-scan-slice
    step scan-top make check-scan-top
    step scan-routed make check-scan-routed
    step scan-routed-slow make check-scan-routed-slow
    step scan-routed-top-full make check-scan-routed-top-full
    step scan-routed-top-full-slow make check-scan-routed-top-full-slow
    step test-controls make check-test-controls
    step xprop make check-xprop
    step workload-depths make bench-depth
    step workload-random make bench-random-rate
    printf '%s\n%s\n%s\n' "$passed" "$failed" "${failures[*]:-}" > build/signoff-all/own-checks.counts
}

# layouts
step layout-slice make views-slice
step signoff-slice signoff_whole signoff/ltr_slice.toml build/signoff/ltr_slice
step layout-top make gds-top
step power-sources make check-power-sources

mkdir -p build/signoff-all
rm -f build/signoff-all/own-checks.counts
( passed=0; failed=0; failures=(); own_checks ) > build/signoff-all/own-checks.out 2>&1 &
own_pid=$!
step signoff-top signoff_whole signoff/ltr_top.toml build/signoff/ltr_top
wait "$own_pid"
cat build/signoff-all/own-checks.out
if [ -f build/signoff-all/own-checks.counts ]; then
    { read -r own_passed; read -r own_failed; read -r own_failures; } < build/signoff-all/own-checks.counts
    passed=$((passed + own_passed))
    failed=$((failed + own_failed))
    [ -n "$own_failures" ] && failures+=($own_failures)
else
    # the subshell ended without its counts: that is a failure, never a pass
    failed=$((failed + 1))
    failures+=("own-checks")
    echo "FAIL own-checks: no counts in build/signoff-all/own-checks.counts"
fi

# the steps that read the sign-off reports
step worst-paths make worst-paths
step targets make check-targets

echo "signoff: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
