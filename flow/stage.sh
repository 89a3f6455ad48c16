#!/bin/sh
# usage: flow/stage.sh STAGE BUILD OUTPUT INPUT... -- COMMAND...
# the command runs unless BUILD/STAGE.stamp holds the hash of the inputs' contents and the output exists
stage=$1
build=$2
output=$3
shift 3
inputs=""
while [ "$1" != "--" ]; do
    inputs="$inputs $1"
    shift
done
shift
for input in $inputs; do
    if [ ! -f "$input" ]; then
        echo "$stage: missing input $input" >&2
        exit 1
    fi
done
stamp=$build/$stage.stamp
log=$build/logs/$stage.log
hash=$(for input in $inputs; do printf '%s\n' "$input"; cat "$input"; done | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ -f "$output" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "$stage: up to date"
    exit 0
fi
rm -f "$stamp"
mkdir -p "$build/logs"
echo "$stage: running, log in $log"
if ! "$@" > "$log" 2>&1; then
    tail -n 30 "$log"
    echo "$stage: failed, log in $log" >&2
    exit 1
fi
if [ ! -f "$output" ]; then
    echo "$stage: $output was not written" >&2
    exit 1
fi
printf '%s\n' "$hash" > "$stamp"
echo "$stage: done"
