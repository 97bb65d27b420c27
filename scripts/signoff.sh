#!/usr/bin/env bash
# full sign-off: every level rebuilt to GDS, the sign-off command on each level, then the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
levels="wgs_bank wgs_dispatch wgs_top"
results=()

run() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        results+=("pass  $name")
    else
        results+=("FAIL  $name")
    fi
}

run "build every level to GDS" make all final-wgs_top views-wgs_top

for level in $levels; do
    run "sign-off $level" signoff run signoff/$level.toml -j $jobs
done

run "flat timing across levels" make flat-timing
run "scan shift through every chain" make scan-shift
run "four-state simulation" make xcheck
for level in $levels; do
    run "flow checks $level" python3 scripts/flow_check.py $level
    run "floorplan and scan targets $level" python3 scripts/floorplan_check.py $level build/$level/final.def --stage route \
        --lef build/wgs_bank/views/wgs_bank.lef --lef build/wgs_dispatch/views/wgs_dispatch.lef
done

printf '%s\n' "${results[@]}"
! printf '%s\n' "${results[@]}" | grep -q '^FAIL'
