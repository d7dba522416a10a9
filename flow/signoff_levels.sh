#!/usr/bin/env bash
# Sign-off runs of the built levels, JOBS at a time, and the own checks of each batch while
# the next batch is judged. The checks of two levels never run at once, since each make of
# them recomputes the stamps of the stages that they read; the runs touch no stamp.
# usage: signoff_levels.sh MAKE JOBS LOG_DIR LEVEL...
set -u
make_command=$1
jobs=$2
log_dir=$3
shift 3
levels=("$@")

mkdir -p "$log_dir"
status=0
checks_pid=
checks_batch=()

finish_checks() {
    if [ -n "$checks_pid" ]; then
        wait "$checks_pid" || status=1
        for level in "${checks_batch[@]}"; do
            cat "$log_dir/checks_$level.log"
        done
        checks_pid=
    fi
}

index=0
while [ "$index" -lt "${#levels[@]}" ]; do
    batch=("${levels[@]:$index:$jobs}")
    index=$((index + jobs))

    # the batch's runs side by side, each printed whole when it ends
    pids=()
    for level in "${batch[@]}"; do
        "$make_command" --no-print-directory "signoff-run-$level" > "$log_dir/run_$level.log" 2>&1 &
        pids+=($!)
    done
    for number in "${!pids[@]}"; do
        wait "${pids[$number]}" || status=1
        cat "$log_dir/run_${batch[$number]}.log"
    done

    # the checks of the previous batch have had the whole batch's time
    finish_checks
    checks_batch=("${batch[@]}")
    (
        result=0
        for level in "${checks_batch[@]}"; do
            "$make_command" --no-print-directory "checks-$level" > "$log_dir/checks_$level.log" 2>&1 || result=1
        done
        exit $result
    ) &
    checks_pid=$!
done
finish_checks

exit $status
