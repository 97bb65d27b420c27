#!/usr/bin/env bash
# Runs one stage of a level unless its key is unchanged. The key is a hash over the key of the stage before,
# the content of the stage's own input files and the command line, so an edit that leaves a file as it was
# restarts nothing and dates play no part.
#   flow/stage.sh DIR STAGE PREVIOUS "INPUT FILES" COMMAND...
set -euo pipefail

dir=$1 stage=$2 previous=$3 inputs=$4
shift 4

mkdir -p "$dir/logs" "$dir/reports"
key_file="$dir/$stage.key"

{
    if [ "$previous" != "-" ]; then
        if [ ! -f "$dir/$previous.key" ]; then
            echo "stage $stage: $previous has not run" >&2
            exit 1
        fi
        cat "$dir/$previous.key"
    fi
    for file in $inputs; do
        if [ ! -f "$file" ]; then
            echo "stage $stage: missing input $file" >&2
            exit 1
        fi
        printf '%s ' "$file"
        sha256sum < "$file"
    done
    printf '%s\n' "$*"
} > "$dir/$stage.key.new"
key=$(sha256sum < "$dir/$stage.key.new" | cut -c1-64)
rm -f "$dir/$stage.key.new"

if [ -f "$key_file" ] && [ "$(cat "$key_file")" = "$key" ]; then
    echo "$stage: up to date"
    exit 0
fi

rm -f "$key_file"
echo "$stage: running, log in $dir/logs/$stage.log"
start=$(date +%s)
if ! "$@" > "$dir/logs/$stage.log" 2>&1; then
    echo "$stage: failed, last lines of $dir/logs/$stage.log:" >&2
    tail -20 "$dir/logs/$stage.log" >&2
    exit 1
fi
echo "$key" > "$key_file"
echo "$stage: done in $(( $(date +%s) - start )) s"
