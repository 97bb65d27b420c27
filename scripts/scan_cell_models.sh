#!/usr/bin/env bash
set -euo pipefail

dir=$1
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$dir"

# The kit models only the RVT cells. LVT and SLVT cells have the same function, so their models are the RVT
# ones renamed. The UDPs inside are guarded by defines and are read once.
files=()
for group in AO INVBUF OA SIMPLE SEQ; do
    source=$(ls "$models"/asap7sc7p5t_${group}_RVT_TT_*.v)
    for vt in R L SL; do
        target="$dir/asap7sc7p5t_${group}_${vt}.v"
        sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "$source" > "$target"
        files+=("$target")
    done
done

# taps, fillers and decaps have no function
for vt in R L SL; do
    target="$dir/empty_${vt}.v"
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "$models/empty.v" > "$target"
    files+=("$target")
done

# the list names its files relative to its own folder
printf '%s\n' "${files[@]##*/}" > "$dir/cells.f"
echo "cell models: $(cat "${files[@]}" | grep -c '^module') in $dir"
