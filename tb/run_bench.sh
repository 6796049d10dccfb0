#!/bin/bash
# usage: run_bench.sh COMMAND LOG_DIR [RUN ...]; with no RUN, every entry of tb/runs.json
set -u

command=$1
log_dir=$2
shift 2
mkdir -p "$log_dir"

if [ $# -gt 0 ]; then
    runs=("$@")
else
    mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("tb/runs.json"))))')
fi

failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$log_dir/$name.log"
    start=$(date +%s.%N)
    # the command and the run's plusargs are split into words on purpose
    timeout 300 $command $run +period_ns=1.111 > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    # the simulator's own trailer follows the bench's verdict
    last=$(sed '/^- .*Verilog \$finish/,$d' "$log" | grep -v -e '^FIGURE ' -e '^- ' -e '^[[:space:]]*$' | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
        verdict=pass
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    printf "%-50s %-5s %6.1f s  %s\n" "$name" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')"
done
printf "total %.1f s, %d of %d runs failed\n" "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed" "${#runs[@]}"
[ $failed -eq 0 ]
