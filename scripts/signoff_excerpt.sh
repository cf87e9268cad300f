#!/bin/bash
# signoff_excerpt.sh LOG HEADER: the check lines, failed items and the summary of a sign-off log, each item cut at its
# pending note or at 300 characters, under a header line; for the report excerpts in runs/
set -e
log=$1
test -r "$log" || { echo "signoff_excerpt.sh: no log $log" >&2; exit 1; }
grep -q '^SIGNOFF ' "$log" || { echo "signoff_excerpt.sh: $log has no SIGNOFF line" >&2; exit 1; }
echo "$2"
grep -E '^(PASS|OPEN|FAIL|N/A) |^        fail |^figures: |^SIGNOFF ' "$log" | sed -E 's/ \[open: .*$//' | cut -c1-300
