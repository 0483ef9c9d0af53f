#!/usr/bin/env bash
# Writes a short excerpt of the own clock report of a finished run, for runs/:
# the whole slow-corner report (trunk wiring by layer and width, insertion,
# skew, sinks), the fast corner's summary lines, and every trunk segment that
# lies off Metal4 and Metal5 beyond pin access, from the slow report's list of
# every segment of every trunk net.
# Usage: scripts/clock_report_excerpt.sh REPORT_DIR RUN COMMIT OUTPUT
# It fails when a report or the segment list is missing or empty.
set -euo pipefail
reports=$1 run=$2 commit=$3 out=$4
slow=$reports/final_clock_slow.rpt
fast=$reports/final_clock_fast.rpt
segments=$reports/final_clock_slow.segments.txt
for file in "$slow" "$fast" "$segments"; do
  [ -s "$file" ] || { echo "clock_report_excerpt: missing or empty: $file" >&2; exit 1; }
done
grep -q '^Trunk segments off Metal4 and Metal5' "$slow" || { echo "clock_report_excerpt: no trunk summary in $slow" >&2; exit 1; }
{
  echo "Excerpt of the own clock report of run $run (commit $commit), written by scripts/clock_report.tcl"
  echo "through make clock-report on build/iecc_checker/final.odb, and shortened by"
  echo "scripts/clock_report_excerpt.sh to the summaries and to the trunk segments that fail, out of"
  echo "final_clock_slow.segments.txt (every segment of every trunk net). Generated; do not edit by hand."
  echo
  echo "== final_clock_slow.rpt"
  cat "$slow"
  echo
  echo "== final_clock_fast.rpt (summary lines)"
  grep -E '^(Insertion delay|Macro clock pins|Sinks:|Open tree nets|Trunk segments off|FAIL|PASS)' "$fast"
  echo
  echo "== trunk segments off Metal4 and Metal5 beyond pin access (slow report's list)"
  head -n 1 "$segments"
  grep 'VIOLATION$' "$segments" || true
} > "$out"
echo "clock_report_excerpt: $(grep -c 'VIOLATION$' "$segments" || true) failing segments written to $out"
