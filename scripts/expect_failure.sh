#!/usr/bin/env bash
# runs a check that must fail: passes only when the command exits non-zero and prints the expected line
set -uo pipefail
expected=$1
shift
output=$("$@" 2>&1)
status=$?
echo "$output"
if [ $status -eq 0 ]; then
    echo "expected a failure, the check passed"
    exit 1
fi
if ! grep -qF -- "$expected" <<<"$output"; then
    echo "expected '$expected' in the output"
    exit 1
fi
echo "failed as expected"
