#!/usr/bin/env bash
# usage: tools/mutant_proof_fails.sh CASE SCOPE [INSTANCE]
# Passes only when the proof finds the difference that the case is known to make.
set -u

output=$("$(dirname "$0")/mutant_proof.sh" "$@")
status=$?
printf '%s\n' "$output"

name=$(basename "$1" .sed)
if [ $status -eq 1 ] && printf '%s\n' "$output" | tail -1 | grep -q ': not equivalent ('; then
    echo "bad input $name at $2: the proof found the difference, as it must"
    exit 0
fi
echo "bad input $name at $2: the proof did not report the difference (exit $status)"
exit 1
