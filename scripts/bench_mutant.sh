#!/bin/sh
# Bench runs on a changed copy of the RTL, which must fail with a given message.
# usage (from the repository root): scripts/bench_mutant.sh FOLDER PATCH MESSAGE RUN...
set -u

if [ $# -lt 4 ]; then
    echo "usage: scripts/bench_mutant.sh FOLDER PATCH MESSAGE RUN..." >&2
    exit 2
fi
folder=$1
patch=$2
message=$3
shift 3

case $folder in
    /*) ;;
    *) folder=$(pwd)/$folder ;;
esac
case $patch in
    /*) ;;
    *) patch=$(pwd)/$patch ;;
esac

# copy and change
rm -rf "$folder/rtl" "$folder/build"
mkdir -p "$folder"
cp -r rtl "$folder/rtl"
if ! patch -s -p0 -d "$folder" < "$patch"; then
    echo "FAIL  $patch does not apply to rtl/"
    exit 1
fi
if diff -rq rtl "$folder/rtl" > /dev/null; then
    echo "FAIL  $patch changes nothing"
    exit 1
fi

sources=$(python3 flow/design_files.py designs/alpheratz_cfo.json | sed "s#^rtl/#$folder/rtl/#" | tr '\n' ' ')
logs=""
for run in "$@"; do
    logs="$logs $folder/build/logs/$(echo "$run" | tr / _).log"
done
make BENCH_BUILD="$folder/build" BENCH_RTL="$sources" $logs > "$folder/make.log" 2>&1

# Every run must fail, and the message must be among its errors.
failed=0
for log in $logs; do
    if [ ! -s "$log" ]; then
        echo "FAIL  $log missing"
        failed=1
    elif tail -n 1 "$log" | grep -qx 'BENCH PASS'; then
        echo "FAIL  $log passed on the changed copy"
        failed=1
    elif line=$(grep -E '^(ERROR|%Error)' "$log" | grep -F -m 1 -- "$message"); then
        echo "seen  $log: $line"
    else
        echo "FAIL  $log failed without the message"
        grep -E '^(ERROR|%Error)' "$log" | head -n 3
        failed=1
    fi
done
exit $failed
