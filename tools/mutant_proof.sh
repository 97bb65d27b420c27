#!/usr/bin/env bash
# usage: tools/mutant_proof.sh CASE SCOPE [INSTANCE]
#   CASE is tests/cases/mutants/NAME.sed, or "unmutated" for the design against itself.
#   INSTANCE, for a scope above wgs_bank, confines the mutant to one bank instance (u_bank3).
# The verdict line is printed last. Only "equivalent" exits 0.
set -u -o pipefail

case_file=$1
scope=$2
instance=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

threads=${THREADS:-8}
wall=${PROOF_WALL_S:-300}

if [ "$case_file" = unmutated ]; then
    name=unmutated
else
    name=$(basename "$case_file" .sed)
fi
tag=$name-$scope${instance:+-$instance}

fail() {
    echo "mutant $name at $scope${instance:+ ($instance)}: no answer ($1)"
    exit 2
}

# the checker refuses a path through the build link
mkdir -p build/proofs || fail "no build/proofs"
dir=$(realpath build/proofs)/$tag
rm -rf "$dir" && mkdir -p "$dir/in" "$dir/golden" "$dir/candidate" || fail "cannot make $dir"

sources() {
    ls "$1"/rtl/common/*.v "$1"/rtl/bank/*.v "$1"/rtl/dispatch/*.v "$1"/rtl/top/*.v "$1"/sim/*.v
}
cp -r rtl sim "$dir/golden/" && cp -r rtl sim "$dir/candidate/" || fail "cannot copy the RTL"

# mutant
if [ "$name" != unmutated ]; then
    [ -f "$case_file" ] || fail "no case $case_file"
    place=$(sed -n '1s/^# *\([^ ]*:[0-9][0-9]*\) *$/\1/p' "$case_file")
    [ -n "$place" ] || fail "$case_file does not begin with '# file:line'"
    target=${place%:*}
    line=${place##*:}
    [ -f "$dir/candidate/$target" ] || fail "no file $target"
    sed -f "$case_file" "$target" > "$dir/candidate/$target" || fail "sed failed on $target"
    changed=$(diff "$target" "$dir/candidate/$target" | grep -E '^[0-9]' | xargs)
    if [ "$changed" != "${line}c${line}" ]; then
        echo "mutant $name: the edit of $target changed '${changed:-nothing}', not line $line alone"
        exit 3
    fi
    diff "$target" "$dir/candidate/$target" > "$dir/mutant.diff"

    # A bank instance of the top gets its own copies of the modules from the mutated one up to wgs_bank,
    # because an edit of the shared module would reach all four banks.
    if [ -n "$instance" ]; then
        module=$(basename "$target" .v)
        grep -q "^    wgs_bank $instance (" rtl/top/wgs_top.v || fail "no instance $instance in wgs_top"
        sed -i "s/^module $module\b/module ${module}_mutant/" "$dir/candidate/$target"
        cp "$target" "$dir/candidate/${target%.v}_original.v"
        if [ "$module" != wgs_bank ]; then
            cp rtl/bank/wgs_bank.v "$dir/candidate/rtl/bank/wgs_bank_mutant.v"
            sed -i -e 's/^module wgs_bank\b/module wgs_bank_mutant/' \
                -e "s/^\(    \)$module\b/\1${module}_mutant/" "$dir/candidate/rtl/bank/wgs_bank_mutant.v"
            grep -q "${module}_mutant" "$dir/candidate/rtl/bank/wgs_bank_mutant.v" \
                || fail "wgs_bank does not instantiate $module"
        fi
        sed -i "s/^    wgs_bank $instance (/    wgs_bank_mutant $instance (/" "$dir/candidate/rtl/top/wgs_top.v"
    fi
fi

# golden: the word-level reference of the original RTL
gatesyn ref --top "$scope" --ignore-assertions --findings "$dir/findings.txt" -o "$dir/in/golden.v" \
    $(sources "$dir/golden") > "$dir/golden.log" 2>&1 || { tail -5 "$dir/golden.log"; fail "reference failed"; }

# candidate: the mutated RTL in Yosys's gate cells, memories as registers
# The checker takes word-level cells in the golden alone. An x or undriven bit that the RTL leaves, such as a
# part select past the end of a bus or the read of a missing memory word, is written as 0 in the candidate,
# because the checker refuses both there.
yosys -q -l "$dir/candidate.log" -p "read_slang --ignore-assertions --top $scope $(sources "$dir/candidate" | xargs); \
    hierarchy -top $scope; proc; opt_expr -mux_undef; flatten; memory; opt_clean; techmap; setundef -undriven -zero; opt_clean -purge; \
    write_verilog -noattr -noexpr $dir/in/candidate.v" > /dev/null 2>&1 \
    || { tail -5 "$dir/candidate.log"; fail "lowering the candidate failed"; }

# job
constants=
grep -q "^module $scope\b.*\bscan_en\b" "$dir/in/golden.v" && constants="constants: {scan_en: 0}"
cat > "$dir/job.yaml" <<EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - 'in/candidate.v'
verilog_design1_top: '$scope'
verilog_design2_top: '$scope'
mode: reset
coarse_cells: true
fine_cells: both
golden_x: free
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 16
$constants
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'trace.vcd'
EOF

# proof
start=$(date +%s)
(cd "$dir" && timeout $((wall + 120)) eqcheck --config job.yaml > run.log 2>&1)
status=$?
seconds=$(($(date +%s) - start))
grep -h 'Verdict:' "$dir/run.log" | tail -1

where="$scope${instance:+ ($instance)}"
case $status in
    0) echo "mutant $name at $where: equivalent (${seconds} s)" ;;
    1)
        # frames are half cycles, and the first 32 hold the reset
        first=$(python3 -c 'import json, sys
difference = json.load(open(sys.argv[1]))["comparison"]["differences"][0]
edges = (difference["frames"] - 32) // 2
print("%s in frame %d, %d clock edges after the reset" % (difference["golden"], difference["frames"], edges))' \
            "$dir/report.json") || first="no difference in report.json"
        echo "mutant $name at $where: not equivalent (${seconds} s), first at $first, trace in $dir/trace.vcd" ;;
    2) echo "mutant $name at $where: no answer (${seconds} s), see $dir/run.log" ;;
    124) echo "mutant $name at $where: no answer (${seconds} s, stopped after the budget)"; status=2 ;;
    *) echo "mutant $name at $where: no answer (eqcheck exit $status, ${seconds} s), see $dir/run.log"; status=2 ;;
esac
exit $status
