#!/bin/sh
# Proof that must find a difference:
#   equivalence_fails.sh FOLDER POINT COMMAND..
# COMMAND runs the proof in FOLDER. POINT is an extended regular expression
# for the failing compare point.
set -u
folder=$1
point=$2
shift 2

"$@" > "$folder.log" 2>&1
status=$?
log=$folder/eqcheck.log
test -f "$log" || { echo "FAIL  no log of the proof, see $folder.log"; exit 1; }
grep -hE 'Found difference for PO|Verdict:' "$log" | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | cut -c1-200

# Exit 2 is no answer, so it does not count as the difference found.
if [ "$status" -ne 1 ]; then
    echo "FAIL  the proof ended with exit $status, not 1"
    exit 1
fi
if ! grep -qE "Found difference for PO: $point" "$log"; then
    echo "FAIL  no failing compare point matches $point"
    exit 1
fi
echo "PASS  the proof fails, at a compare point matching $point"
