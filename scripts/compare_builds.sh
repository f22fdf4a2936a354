#!/usr/bin/env bash
# Stage-by-stage comparison of two flow build folders (runs A and B of a release, run records release-4 and after).
# usage: scripts/compare_builds.sh BUILD_A BUILD_B
# For every stage from synthesis to the filled GDS, in the flow's order, prints each result file's sha256 (first 12
# hex digits; a SPEF's *DATE line, the writer's clock, left out) in both folders, and whether they are equal. Fails
# on any difference, on a result file that is missing from either folder, or when neither holds a stage's results.
set -euo pipefail
a=${1:?usage: compare_builds.sh BUILD_A BUILD_B}
b=${2:?usage: compare_builds.sh BUILD_A BUILD_B}
# stage and the result files it writes, as in scripts/repeat_check.sh; the ECO and electrical stages' intermediate
# databases and SPEFs are compared too
stages=(
  "synth|1_synth.v 1_synth.instances abc.constr modules.txt"
  "floorplan|2_1_*"
  "scan|2_2_*"
  "grid|2_3_* power_sources.toml"
  "place-global|3_1_*"
  "place|3_2_*"
  "clock|4_0_*"
  "cts|4_1_*"
  "route-global-first|5_0_*"
  "route-global|5_1_*"
  "route-detail|5_2_*"
  "route-antenna|5_3_*"
  "eco|5_4_*"
  "electrical|5_5_*"
  "finish|6_final.odb 6_final.def 6_final.v 6_final_pg.v 6_final.spef"
  "gds|6_1_merged.gds 6_final.gds"
)
digest() {
  case $1 in
    *.spef) grep -v '^\*DATE ' "$1" | sha256sum | cut -c1-12 ;;
    *) sha256sum "$1" | cut -c1-12 ;;
  esac
}
status=0; first=""
printf '%-20s %-34s %-13s %-13s %s\n' stage file a b verdict
for entry in "${stages[@]}"; do
  IFS='|' read -r stage patterns <<< "$entry"
  names=$( { for pattern in $patterns; do
               for file in "$a"/results/$pattern "$b"/results/$pattern; do
                 if [ -e "$file" ]; then basename "$file"; fi
               done
             done; } | sort -u)
  if [ -z "$names" ]; then
    printf '%-20s %-34s %-13s %-13s %s\n' "$stage" - missing missing "MISSING in both"; status=1
    [ -n "$first" ] || first=$stage
    continue
  fi
  for name in $names; do
    da=missing; db=missing
    [ -e "$a/results/$name" ] && da=$(digest "$a/results/$name")
    [ -e "$b/results/$name" ] && db=$(digest "$b/results/$name")
    if [ "$da" = missing ] || [ "$db" = missing ]; then
      verdict="MISSING"; status=1
    elif [ "$da" = "$db" ]; then
      verdict=equal
    else
      verdict="DIFFERENT"; status=1
    fi
    [ "$verdict" = equal ] || [ -n "$first" ] || first=$stage
    printf '%-20s %-34s %-13s %-13s %s\n' "$stage" "$name" "$da" "$db" "$verdict"
  done
done
if [ $status -eq 0 ]; then
  echo "compare-builds: PASS, every stage's results equal"
else
  echo "compare-builds: FAIL, first difference at stage $first"
fi
exit $status
