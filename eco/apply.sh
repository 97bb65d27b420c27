#!/usr/bin/env bash
# usage: eco/apply.sh PATCH DIR
set -euo pipefail
cd "$(dirname "$0")/.."

patch_file=$1
out=$2
staging=$out/staging
log=$out/patch.txt

# A failed run leaves no tree behind, so that nothing reads a copy that the patch does not describe.
rm -rf "$out/rtl" "$staging"
trap 'status=$?; if [ $status -ne 0 ]; then rm -rf "$out/rtl" "$staging"; fi; exit $status' EXIT

[ -s "$patch_file" ] || { echo "eco: no patch at $patch_file"; exit 1; }
mkdir -p "$staging"
cp -R rtl "$staging/"

# No fuzz and no offsets are allowed, because the patch has to fit the frozen files line for line.
if ! patch -p1 -d "$staging" --fuzz=0 --batch --forward --no-backup-if-mismatch -r - < "$patch_file" > "$log" 2>&1; then
    cat "$log"
    echo "eco: $patch_file does not apply cleanly to rtl/"
    exit 1
fi
cat "$log"
if grep -Eq 'offset|fuzz|Reversed|garbage' "$log"; then
    echo "eco: $patch_file does not apply cleanly to rtl/"
    exit 1
fi

# only the bank and the shared wrappers may change
patched=$(sed -n 's/^patching file //p' "$log")
[ -n "$patched" ] || { echo "eco: $patch_file changes no file"; exit 1; }
for file in $patched; do
    case $file in
        rtl/bank/*|rtl/common/*) ;;
        *) echo "eco: $patch_file changes $file, outside rtl/bank and rtl/common"; exit 1 ;;
    esac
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
echo "eco: $out/rtl written from rtl/ and $patch_file"
