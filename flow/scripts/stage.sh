#!/bin/bash
# Runs one stage unless the content of its inputs and its command are unchanged.
# usage: stage.sh OUTPUT INPUT... -- COMMAND...
# With STAGE_DRYRUN set it only says whether the stage would run.
set -euo pipefail

output=$1
shift
inputs=()
while [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
shift

stamp=$output.stamp
hash=$({ sha256sum "${inputs[@]}" | cut -d' ' -f1; echo "$*"; } | sha256sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "$(basename "$output") is up to date"
    exit 0
fi

if [ -n "${STAGE_DRYRUN:-}" ]; then
    echo "$(basename "$output") would run"
    exit 0
fi

rm -f "$stamp"
"$@"
if [ ! -f "$output" ]; then
    echo "stage wrote no $output" >&2
    exit 1
fi
echo "$hash" > "$stamp"
