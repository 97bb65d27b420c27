# sourced by tb/threshold_fails.sh, tb/limit_fails.sh and tb/park_fails.sh, which set test, base, patches, out and
# run_options. With match_errors=1, the pattern may match any error line of the run, not only its first.

# Each case builds its own simulation model, so cases at a time and build jobs each are kept to eight cores.
at_once=${CASES_AT_ONCE:-4}
build_jobs=$(( 8 / at_once > 0 ? 8 / at_once : 1 ))

one_case() {
    local name=$1 tree=$2 pattern=$3
    local log=$out/$name.log
    if [ "$tree" = - ]; then
        tree=$out/$name/rtl
        mkdir -p "$out/$name"
        cp -R "$base" "$tree"
        for level in bank dispatch top; do
            sed -i "s#^$base/#$tree/#" "$tree/$level/files.f"
        done
        patch -p1 -d "$tree" --fuzz=0 --batch --silent < "$patches/$name.patch" \
            || { echo "$name: the patch does not apply to $base"; return 1; }
    fi
    if tb/run.sh --rtl "$tree" --work "$out/$name/tb" --jobs "$build_jobs" "${run_options[@]}" "$test" \
        > "$log" 2>&1; then
        echo "$name: passed on a bad input, see $log"
        return 1
    elif grep -Eq "^$test +FAIL .*($pattern)" "$log"; then
        echo "$name: failed as expected: $(grep -m1 "^$test" "$log" | sed 's/.*s  //')"
    elif [ "${match_errors:-0}" = 1 ] && grep -Eq "^$test +FAIL" "$log" \
        && grep -Eq "^error: .*($pattern)" "$out/$name/tb/$test"-*.log; then
        echo "$name: failed as expected: $(grep -m1 -E "^error: .*($pattern)" "$out/$name/tb/$test"-*.log)"
    else
        echo "$name: failed without '$pattern', see $log"
        return 1
    fi
}

# A case line gives a name, an RTL tree or - for a copy of base with patches/NAME.patch, and the error
# pattern that the failure must show. Cases run side by side and report in the listed order.
run_cases() {
    local names=() name tree pattern failed=0 start
    start=$(date +%s)
    rm -rf "$out"
    mkdir -p "$out"
    while read -r name tree pattern; do
        names+=("$name")
        while [ "$(jobs -rp | wc -l)" -ge "$at_once" ]; do
            wait -n
        done
        (one_case "$name" "$tree" "$pattern" > "$out/$name.result" 2>&1
         echo $? > "$out/$name.status") < /dev/null &
    done
    wait
    for name in "${names[@]}"; do
        cat "$out/$name.result" 2>/dev/null || echo "$name: no result"
        [ "$(cat "$out/$name.status" 2>/dev/null)" = 0 ] || failed=1
    done
    echo "${#names[@]} cases in $(( $(date +%s) - start )) s"
    return $failed
}
