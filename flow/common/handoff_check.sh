#!/usr/bin/env bash
# Hand-off view load check
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: handoff_check.sh DESIGN LEF LIBERTY..."
  exit 2
fi
design=$1
lef=$2
shift 2
root=$(cd "$(dirname "$0")/../.." && pwd)
script=$root/flow/common/handoff_check.tcl
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Load the LEF in openroad
echo "handoff-check: $lef in openroad"
if ! DESIGN=$design HANDOFF_CHECK_FILE=$lef openroad -no_init -no_splash -threads 1 -exit "$script" > "$work/lef.log" 2>&1; then
  tail -5 "$work/lef.log"
  echo "handoff-check: FAIL $lef does not load"
  exit 1
fi
grep '^check:' "$work/lef.log" | tee "$work/counts"

# Load each Liberty file in sta
for lib in "$@"; do
  echo "handoff-check: $lib in sta"
  if ! DESIGN=$design HANDOFF_CHECK_FILE=$lib sta -no_init -no_splash -exit "$script" > "$work/lib.log" 2>&1; then
    tail -5 "$work/lib.log"
    echo "handoff-check: FAIL $lib does not load"
    exit 1
  fi
  grep '^check:' "$work/lib.log" | tee -a "$work/counts"
done

# Require one pin count across the views
lines=$(grep -c . "$work/counts")
if [ "$lines" -ne $(( 1 + $# )) ]; then
  echo "handoff-check: FAIL $lines results for $(( 1 + $# )) views"
  exit 1
fi
counts=$(sed -n 's/.* pins \([0-9][0-9]*\)$/\1/p' "$work/counts" | sort -u)
if [ "$(echo "$counts" | grep -c .)" -ne 1 ]; then
  echo "handoff-check: FAIL pin counts differ between the views of $design: $(echo $counts)"
  exit 1
fi
echo "handoff-check: PASS $design, $(( 1 + $# )) views, $counts pins each"
