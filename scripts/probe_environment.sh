#!/usr/bin/env bash
# Probe of the tree repair stage's dependence on the process environment (run record runs/repeat-2.rst).
# usage: scripts/probe_environment.sh CLOCK_DB OUT_DIR [LENGTH...]
# From the repository's root, with the flow's variables set as make sets them (PLATFORM_DIR, SRAM_DIR, MACROS,
# DONT_USE, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, the slack margins). For each LENGTH (default: none 10 100 10 100)
# it runs flow/cts.tcl on one thread, one run after another, on a copy of CLOCK_DB with one more environment
# variable of LENGTH characters ("none": no extra variable), and prints the mirrored count and the result's hash.
# It judges nothing: the run record reads the table.
set -euo pipefail
clock_db=$1; out=$2; shift 2
lengths=("$@"); [ ${#lengths[@]} -gt 0 ] || lengths=(none 10 100 10 100)
export SETUP_SLACK_MARGIN=${SETUP_SLACK_MARGIN:-0.0} HOLD_SLACK_MARGIN=${HOLD_SLACK_MARGIN:-0.05}
mkdir -p "$out"
for i in "${!lengths[@]}"; do
  length=${lengths[$i]}
  run="$out/run$i"; rm -rf "$run"; mkdir -p "$run/results"; cp "$clock_db" "$run/results/4_0_clock.odb"
  if [ "$length" = none ]; then
    env -u PROBE_PAD FLOW_BUILD="$run" FLOW_THREADS=1 openroad -exit -no_init -no_splash -threads 1 flow/cts.tcl \
      > "$run/cts.log" 2>&1
  else
    env PROBE_PAD="$(head -c "$length" /dev/zero | tr '\0' x)" FLOW_BUILD="$run" FLOW_THREADS=1 \
      openroad -exit -no_init -no_splash -threads 1 flow/cts.tcl > "$run/cts.log" 2>&1
  fi
  mirrored=$(grep -o 'Mirrored [0-9]* instances' "$run/cts.log" || echo "no mirroring line")
  echo "run $i, extra variable $length: $mirrored; result $(sha256sum "$run/results/4_1_cts.odb" | cut -c1-12)"
done
