#!/usr/bin/env bash
# Flow stage runner
#
# flow/stage.sh LEVEL STAGE OUTPUTS INPUTS SETTINGS COMMAND
#
# The stage runs again only when the hash of its inputs differs from its stamp. The hash covers the content
# of every input file (script, previous stage's output, views), the stage's settings and the command, never
# a file date, because the build folder outlives the checkout.

set -euo pipefail

level=$1
stage=$2
outputs=$3
inputs=$4
settings=$5
command=$6

build_dir=build/$level
stamp=$build_dir/$stage.stamp
log=$build_dir/$stage.log
threads=${THREADS:-4}
mkdir -p "$build_dir"

# Name the stage, the line and the command whenever the runner itself stops
# Without this, a failure outside the stage's command ended make with only 'Error 1'.
trap 'echo "stage $level $stage: FAILED in flow/stage.sh line $LINENO at \"$BASH_COMMAND\" (exit $?)" >&2' ERR
for signal in HUP INT TERM; do
    trap "echo \"stage \$level \$stage: stopped by SIG$signal\" >&2; exit 1" $signal
done

# Hash the inputs
hash_inputs() {
    local file
    for file in $inputs; do
        if [[ ! -f $file ]]; then
            echo "FAIL: $level $stage: input $file is missing" >&2
            return 1
        fi
        printf '%s ' "$file"
        sha256sum <"$file"
    done
    printf 'settings %s\n' "$settings"
    printf 'threads %s\n' "$threads"
    printf 'command %s\n' "$command"
}
listing=$(hash_inputs)
hash=$(sha256sum <<<"$listing" | cut -d' ' -f1)

# Skip a stage whose inputs and outputs are unchanged
current=yes
for output in $outputs; do
    [[ -f $output ]] || current=no
done
if [[ $current == yes && -f $stamp && $(head -n1 "$stamp") == "$hash" ]]; then
    echo "stage $level $stage: up to date"
    exit 0
fi

# Refuse to run a stage for a reader of the build, such as the hand-off
if [[ ${STAGE_CHECK:-0} == 1 ]]; then
    built=$(sed -n 's/^threads //p' "$stamp" 2>/dev/null || true)
    echo "FAIL: stage $level $stage is not built from the current inputs${built:+ (its stamp has THREADS=$built)}; build it first, since only the build runs stages" >&2
    exit 1
fi

# Run the stage
rm -f "$stamp"
echo "stage $level $stage: running, log $log"
start=$(date +%s)
status=0
# A setting may hold spaces in quotes, as in CORNERS='slow fast'.
eval "setting_words=($settings)"
env LEVEL="$level" BUILD_DIR="$build_dir" THREADS="$threads" TMPDIR=/tmp "${setting_words[@]}" \
    bash -c "$command" >"$log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
if (( status != 0 )); then
    reason="exit $status"
    (( status > 128 )) && reason="killed by signal $(( status - 128 )) ($(kill -l $(( status - 128 )) 2>/dev/null || echo unknown))"
    echo "stage $level $stage: FAILED after ${elapsed} s, $reason, running: $command" >&2
    errors=$(grep -E '^(FAIL|Error|ERROR)|\[ERROR' "$log" | tail -n 5 || true)
    if [[ -n $errors ]]; then
        echo "$errors" >&2
    else
        echo "stage $level $stage: no error line in $log; its last lines:" >&2
        tail -n 5 "$log" >&2 || true
    fi
    echo "stage $level $stage: see $log" >&2
    exit 1
fi
for output in $outputs; do
    if [[ ! -f $output ]]; then
        echo "stage $level $stage: FAILED, $output was not written" >&2
        exit 1
    fi
done

# Stamp the stage
{
    echo "$hash"
    echo "$listing"
} >"$stamp"
echo "stage $level $stage: done in ${elapsed} s"
