#!/bin/bash
# Build against the sums of a release

usage="usage: check_release_sums.sh SUMS FOLDER"
sums=${1:?$usage}
folder=${2:?$usage}
here=$(cd "$(dirname "$0")" && pwd)
python=${PYTHON_EXE:-python3}

[ -s "$sums" ] || { echo "check_release_sums: FAIL $sums is missing or empty"; exit 1; }
sums=$(realpath "$sums")
cd "$folder" || { echo "check_release_sums: FAIL $folder is missing"; exit 1; }
echo "check_release_sums: $folder against $sums"

# Compare each listed file, whose path is relative to the build folder. A
# GDS records when it was written, so it goes by its sum without those times.
checked=0
differing=()
while read -r sum path; do
    [ -n "$sum" ] || continue
    checked=$((checked + 1))
    if [ ! -f "$path" ]; then
        echo "check_release_sums: MISSING $path"
        differing+=("$path")
        continue
    fi
    case "$path" in
        *.gds) found=$("$python" "$here/gds_sum.py" "$path" | awk '{ print $1 }') ;;
        *) found=$(sha256sum "$path" | awk '{ print $1 }') ;;
    esac
    if [ "$found" = "$sum" ]; then
        echo "check_release_sums: OK $path"
    else
        echo "check_release_sums: DIFF $path"
        differing+=("$path")
    fi
done < <(grep -v '^#' "$sums")

if [ "$checked" -eq 0 ]; then
    echo "check_release_sums: FAIL $sums lists no file"
    exit 1
fi
if [ "${#differing[@]}" -ne 0 ]; then
    echo "check_release_sums: FAIL ${#differing[@]} of $checked files are missing or differ from the release: ${differing[*]}"
    exit 1
fi
echo "check_release_sums: PASS $checked files equal to the release"
