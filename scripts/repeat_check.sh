#!/usr/bin/env bash
# Repeat check of one flow stage in two process environments (make repeat-check STAGE=...; run records
# runs/repeat-3.rst and after).
# usage: scripts/repeat_check.sh STAGE [SOURCE_BUILD [OUT]]
# Copies the checkout's tracked files into two scratch clones at paths of different lengths, gives each the inputs
# of STAGE from SOURCE_BUILD (default build/flow: the stamps and results of every earlier stage, copied), and runs
# the stage's own make target in each, one after the other, at the flow's thread counts, with make told not to
# remake the stage before it. The second environment differs from the first in the clone's path, HOME, one more
# variable of 100 characters and one variable fewer (the first of TERM, LANG, LOGNAME, USER, OLDPWD that is set).
# With REPEAT_AGAINST_SOURCE=1 only the second environment runs, and its results are compared with the ones in
# SOURCE_BUILD, which the caller's own environment made (CI: the flow it has just run).
# Then it compares the digest of every file the stage wrote (a SPEF's *DATE line, the writer's clock, left out)
# and fails on any difference, on a stage that fails, or on a stage that writes nothing.
set -euo pipefail
stage=${1:?usage: repeat_check.sh STAGE [SOURCE_BUILD [OUT]]}
source_build=$(realpath "${2:-build/flow}")
out=$(realpath -m "${3:-build/repeat/$stage}")
root=$(git rev-parse --show-toplevel)

# stage, the make target before it, and the result files it writes (shell patterns)
stages=(
  "synth|-|1_synth.v 1_synth.instances abc.constr modules.txt"
  "floorplan|synth|2_1_*"
  "scan|floorplan|2_2_*"
  "grid|scan|2_3_* power_sources.toml"
  "place-global|grid|3_1_*"
  "place|place-global|3_2_*"
  "clock|place|4_0_*"
  "cts|clock|4_1_*"
  "route-global-first|cts|5_0_*"
  "route-global|route-global-first|5_1_*"
  "route-detail|route-global|5_2_*"
  "route-antenna|route-detail|5_3_*"
  "eco|route-antenna|5_4_*"
  "electrical|eco|5_5_*"
  "finish|electrical|6_final.odb 6_final.def 6_final.v 6_final_pg.v 6_final.spef"
  "gds|finish|6_1_merged.gds 6_final.gds"
)
found=0; earlier=(); earlier_stages=()
for entry in "${stages[@]}"; do
  IFS='|' read -r name before owned <<< "$entry"
  if [ "$name" = "$stage" ]; then found=1; break; fi
  earlier+=($owned); earlier_stages+=("$name")
done
if [ $found -eq 0 ]; then
  echo "repeat-check: unknown stage $stage"; exit 2
fi
read -r -a owned_patterns <<< "$owned"

# the variable that the second environment leaves out
dropped=""
for variable in TERM LANG LOGNAME USER OLDPWD; do
  if [ -n "${!variable+x}" ]; then dropped=$variable; break; fi
done
if [ -z "$dropped" ]; then
  echo "repeat-check: none of TERM, LANG, LOGNAME, USER, OLDPWD is set, so no variable can be left out"; exit 2
fi
pad=$(head -c 100 /dev/zero | tr '\0' x)

against_source=${REPEAT_AGAINST_SOURCE:-0}
rm -rf "$out"
dir_a="$out/a/noddy-clu"
dir_b="$out/b/a-second-clone-at-a-longer-path/noddy-clu"
sides=("$dir_a" "$dir_b")
[ "$against_source" = 1 ] && sides=("$dir_b")
for dir in "${sides[@]}"; do
  mkdir -p "$dir/build/flow/results" "$dir/build/flow/stamps" "$dir/build/flow/logs"
  (cd "$root" && git ls-files -z | tar --null -T - -cf -) | tar -xf - -C "$dir"
  for name in "${earlier_stages[@]}"; do
    if [ ! -f "$source_build/stamps/$name" ]; then
      echo "repeat-check: $source_build has no stamp of stage $name, an input of $stage"; exit 2
    fi
    cp "$source_build/stamps/$name" "$dir/build/flow/stamps/"
  done
  for pattern in "${earlier[@]}"; do
    for file in "$source_build"/results/$pattern; do
      [ -e "$file" ] && cp "$file" "$dir/build/flow/results/"
    done
  done
done
mkdir -p "$out/home-a" "$out/home-b/second-home"

skip=()
[ "$before" != "-" ] && skip=(-o "$before")
run_side() {
  local side=$1 dir=$2; shift 2
  local start=$SECONDS
  if (cd "$dir" && env -u FLOW_BUILD -u MAKEFLAGS -u MAKELEVEL -u MFLAGS "$@" make "${skip[@]}" "$stage") \
      > "$out/$side.log" 2>&1; then
    echo "side $side: $stage ran in $((SECONDS - start)) s"
  else
    echo "side $side: $stage FAILED after $((SECONDS - start)) s; last lines of $out/$side.log:"
    tail -n 20 "$out/$side.log"
    return 1
  fi
  if grep -q "inputs unchanged" "$out/$side.log"; then
    echo "side $side: $stage did not run (its stamp matched)"; return 1
  fi
}
echo "repeat-check $stage: inputs from $source_build"
if [ "$against_source" = 1 ]; then
  echo "side a: the results in $source_build, made in the caller's environment"
  results_a="$source_build/results"
else
  echo "side a: $dir_a, HOME=$out/home-a"
  run_side a "$dir_a" HOME="$out/home-a"
  results_a="$dir_a/build/flow/results"
fi
echo "side b: $dir_b, HOME=$out/home-b/second-home, REPEAT_CHECK_PAD of 100 characters, $dropped left out"
run_side b "$dir_b" -u "$dropped" HOME="$out/home-b/second-home" REPEAT_CHECK_PAD="$pad"

digest() {
  case $1 in
    *.spef) grep -v '^\*DATE ' "$1" | sha256sum | cut -c1-12 ;;
    *) sha256sum "$1" | cut -c1-12 ;;
  esac
}
status=0; files=0
for pattern in "${owned_patterns[@]}"; do
  for file_a in "$results_a"/$pattern; do
    [ -e "$file_a" ] || continue
    name=$(basename "$file_a"); file_b="$dir_b/build/flow/results/$name"
    files=$((files + 1))
    if [ ! -e "$file_b" ]; then
      echo "$name: side a $(digest "$file_a"), side b missing"; status=1; continue
    fi
    if [ "$(digest "$file_a")" = "$(digest "$file_b")" ]; then
      echo "$name: equal $(digest "$file_a")"
    else
      echo "$name: DIFFERENT, side a $(digest "$file_a"), side b $(digest "$file_b")"; status=1
    fi
  done
done
for side in a b; do
  log=$dir_a/build/flow/logs/$stage.log
  [ "$against_source" = 1 ] && log=$source_build/logs/$stage.log
  [ $side = b ] && log=$dir_b/build/flow/logs/$stage.log
  [ -f "$log" ] && { grep -h -o 'Mirrored [0-9]* instances' "$log" | sed "s/^/side $side: /" || true; }
done
if [ $files -eq 0 ]; then
  echo "repeat-check $stage: the stage wrote none of its result files"; exit 1
fi
if [ $status -eq 0 ]; then
  echo "repeat-check $stage: PASS, $files result files equal in both environments"
else
  echo "repeat-check $stage: FAIL, the results differ between the environments"
fi
exit $status
