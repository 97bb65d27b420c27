#!/usr/bin/env bash
# usage: eco/apply.sh PATCH DIR [PATCH ...]
set -euo pipefail
cd "$(dirname "$0")/.."

patch_file=$1
out=$2
shift 2
later_patches=("$@")
staging=$out/staging
log=$out/patch.txt

# A failed run leaves no tree behind, so that nothing reads a copy that the patch does not describe.
rm -rf "$out/rtl" "$staging"
trap 'status=$?; if [ $status -ne 0 ]; then rm -rf "$out/rtl" "$staging"; fi; exit $status' EXIT

mkdir -p "$staging"
cp -R rtl "$staging/"
: > "$log"

# Each patch applies on top of the ones before it. No fuzz and no offsets are allowed, because a patch has to fit
# the frozen files line for line.
for each in "$patch_file" ${later_patches[@]+"${later_patches[@]}"}; do
    [ -s "$each" ] || { echo "eco: no patch at $each"; exit 1; }
    if ! patch -p1 -d "$staging" --fuzz=0 --batch --forward --no-backup-if-mismatch -r - < "$each" > "$log.one" 2>&1; then
        cat "$log.one"
        rm -f "$log.one"
        echo "eco: $each does not apply cleanly to rtl/"
        exit 1
    fi
    cat "$log.one"
    cat "$log.one" >> "$log"
    if grep -Eq 'offset|fuzz|Reversed|garbage' "$log.one"; then
        rm -f "$log.one"
        echo "eco: $each does not apply cleanly to rtl/"
        exit 1
    fi

    # only the bank and the shared wrappers may change
    patched=$(sed -n 's/^patching file //p' "$log.one")
    rm -f "$log.one"
    [ -n "$patched" ] || { echo "eco: $each changes no file"; exit 1; }
    for file in $patched; do
        case $file in
            rtl/bank/*|rtl/common/*) ;;
            *) echo "eco: $each changes $file, outside rtl/bank and rtl/common"; exit 1 ;;
        esac
    done
done

# file lists that name the copy
for level in bank dispatch top; do
    list=$staging/rtl/$level/files.f
    sed "s#^rtl/#$out/rtl/#" "$list" > "$list.new"
    mv "$list.new" "$list"
done
mv "$staging/rtl" "$out/rtl"
rmdir "$staging"

for level in bank dispatch top; do
    list=$out/rtl/$level/files.f
    sed -e 's/#.*//' -e 's/[[:space:]]*$//' -e '/^[[:space:]]*-/d' -e '/^[[:space:]]*$/d' "$list" | while read -r source; do
        case $source in
            "$out"/rtl/*) [ -f "$source" ] || { echo "eco: $list names $source, which is missing"; exit 1; } ;;
            *) echo "eco: $list names $source, outside $out/rtl"; exit 1 ;;
        esac
    done
done
echo "eco: $out/rtl written from rtl/ and $patch_file${later_patches[@]+ ${later_patches[*]}}"
