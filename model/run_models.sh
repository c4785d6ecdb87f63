#!/bin/sh
# Usage: model/run_models.sh [--variants]
# Without arguments the design is checked and any error or time-out fails.
# With --variants each rule that was found wrong is restored in turn, and
# the run fails unless the model finds its counterexample.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${MODEL_BUILD:-$root/build/model}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}
cc=${CC:-cc}

if ! command -v rumur >/dev/null 2>&1; then
    echo "model: rumur is not installed (Debian package rumur)" >&2
    exit 1
fi
mkdir -p "$build" || exit 1

failures=0

# run NAME MODEL EXPECT SETTING...
# EXPECT is pass or fail; a SETTING is CONSTANT=VALUE
run() {
    name=$1
    model=$2
    expect=$3
    shift 3

    source_file=$build/$name.m
    cp "$root/model/$model" "$source_file" || return 1
    for setting in "$@"; do
        constant=${setting%%=*}
        value=${setting#*=}
        sed -i "s/^  $constant: [0-9A-Za-z_]*;/  $constant: $value;/" "$source_file"
        if ! grep -q "^  $constant: $value;" "$source_file"; then
            echo "$name: no constant $constant in $model" >&2
            failures=$((failures + 1))
            return
        fi
    done

    # one thread gives the shortest counterexample
    run_threads=$threads
    if [ "$expect" = fail ]; then
        run_threads=1
    fi
    if ! rumur --deadlock-detection off --threads "$run_threads" \
            --output "$build/$name.c" "$source_file" >"$build/$name.gen.log" 2>&1; then
        echo "$name: model does not compile, see $build/$name.gen.log" >&2
        failures=$((failures + 1))
        return
    fi
    if ! $cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c" 2>"$build/$name.cc.log"; then
        echo "$name: verifier does not build, see $build/$name.cc.log" >&2
        failures=$((failures + 1))
        return
    fi

    start=$(date +%s)
    timeout "$limit" "$build/$name" >"$build/$name.log" 2>&1
    status=$?
    seconds=$(($(date +%s) - start))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log")
    first_error=$(grep -A2 'error trace for' "$build/$name.log" | sed -n '3s/^[[:space:]]*//p')

    if [ "$status" -eq 124 ]; then
        result="TIME-OUT after ${limit} s"
        failures=$((failures + 1))
    elif [ "$expect" = pass ] && [ "$status" -eq 0 ]; then
        result="pass"
    elif [ "$expect" = fail ] && [ "$status" -ne 0 ] && [ -n "$first_error" ]; then
        result="counterexample: $first_error"
    elif [ "$expect" = pass ]; then
        result="FAIL: ${first_error:-exit status $status}"
        failures=$((failures + 1))
    else
        result="FAIL: no counterexample found"
        failures=$((failures + 1))
    fi
    printf '%-24s %9s states %5s s  %s\n' "$name" "${states:-?}" "$seconds" "$result"
}

if [ "${1:-}" = --variants ]; then
    run messages_snoop_table   messages.m fail VARIANT=1
    run messages_early_done    messages.m fail VARIANT=3
    run messages_parity_miss   messages.m fail VARIANT=4
    run messages_cancel_drop   messages.m fail VARIANT=5
    run messages_late_copy     messages.m fail VARIANT=6
    run messages_late_evict    messages.m fail VARIANT=7
    run pipeline_snoop_table   pipeline.m fail VARIANT=1 UPSETS=0
    run pipeline_no_bypass     pipeline.m fail VARIANT=2 SNOOPS=0
    run pipeline_early_done    pipeline.m fail VARIANT=3 SNOOPS=0
    run pipeline_cancel_drop   pipeline.m fail VARIANT=5 SNOOPS=0
    run pipeline_write_order   pipeline.m fail VARIANT=8 SNOOPS=0
    run pipeline_macro_parity  pipeline.m fail VARIANT=9 SNOOPS=0
    run pipeline_replay_race   pipeline.m fail VARIANT=10 SNOOPS=0
    run pipeline_lookup_wait   pipeline.m fail LOOKUP_WAIT=2 UPSETS=0
else
    run messages               messages.m pass
    run pipeline_snoop         pipeline.m pass UPSETS=0
    run pipeline_upset         pipeline.m pass SNOOPS=0
fi

if [ "$failures" -ne 0 ]; then
    echo "model: $failures run(s) failed" >&2
    exit 1
fi
