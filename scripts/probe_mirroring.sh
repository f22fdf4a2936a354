#!/usr/bin/env bash
# Probe of the tree repair stage's repeatability (run record runs/repeat-1.rst).
# usage: scripts/probe_mirroring.sh CLOCK_DB OUT_DIR [THREADS...]
# From the repository's root, with the flow's kit variables set (PLATFORM_DIR, SRAM_DIR, MACROS, DONT_USE,
# MIN_ROUTING_LAYER, MAX_ROUTING_LAYER). For each THREADS (default: 8 8 1) it runs flow/cts.tcl on a copy of
# CLOCK_DB with a database written before the setup repair, before the hold repair, before detailed placement and
# before the mirroring pass, then runs the mirroring pass alone three times, each in a fresh session on the database
# of the first run from before the mirroring pass. It prints the mirrored count and the hash of each database.
# It judges nothing: the run record reads the table.
set -euo pipefail
clock_db=$1; out=$2; shift 2
threads=("$@"); [ ${#threads[@]} -gt 0 ] || threads=(8 8 1)
mkdir -p "$out"
probe="$out/cts_probe.tcl"
sed -e 's|^repair_timing -setup|write_db $::env(FLOW_BUILD)/results/ck0_start.odb\n&|' \
    -e 's|^repair_hold_all_modes|write_db $::env(FLOW_BUILD)/results/ck1_setup.odb\n&|' \
    -e 's|^detailed_placement$|write_db $::env(FLOW_BUILD)/results/ck2_beforedpl.odb\n&\nwrite_db $::env(FLOW_BUILD)/results/ck3_beforemirror.odb|' \
    flow/cts.tcl > "$probe"
for name in ck0_start ck1_setup ck2_beforedpl ck3_beforemirror; do
  grep -q "$name" "$probe" || { echo "probe: flow/cts.tcl changed, no place for $name"; exit 1; }
done
export SETUP_SLACK_MARGIN=${SETUP_SLACK_MARGIN:-0.0} HOLD_SLACK_MARGIN=${HOLD_SLACK_MARGIN:-0.05}
pids=()
for i in "${!threads[@]}"; do
  run="$out/stage$i"; rm -rf "$run"; mkdir -p "$run/results"; cp "$clock_db" "$run/results/4_0_clock.odb"
  FLOW_BUILD="$run" FLOW_THREADS=${threads[$i]} openroad -exit -no_init -no_splash -threads "${threads[$i]}" "$probe" \
    > "$run/cts.log" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do wait "$pid"; done
cat > "$out/mirror.tcl" <<'T'
source flow/setup.tcl
read_db $::env(PROBE_IN)
optimize_mirroring
write_db $::env(PROBE_OUT)
T
pids=()
for j in 0 1 2; do
  run="$out/mirror$j"; rm -rf "$run"; mkdir -p "$run"
  PROBE_IN="$out/stage0/results/ck3_beforemirror.odb" PROBE_OUT="$run/out.odb" FLOW_BUILD="$run" FLOW_THREADS=1 \
    openroad -exit -no_init -no_splash -threads 1 "$out/mirror.tcl" > "$run/m.log" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do wait "$pid"; done
hash() { [ -f "$1" ] && sha256sum "$1" | cut -c1-12 || echo missing; }
for i in "${!threads[@]}"; do
  run="$out/stage$i"
  printf 'stage run %d, %s threads: %s; before setup %s, before hold %s, before placement %s, before mirroring %s, result %s\n' \
    "$i" "${threads[$i]}" "$(grep -h 'DPL-0020' "$run/cts.log" || echo 'no mirroring line')" \
    "$(hash $run/results/ck0_start.odb)" "$(hash $run/results/ck1_setup.odb)" "$(hash $run/results/ck2_beforedpl.odb)" \
    "$(hash $run/results/ck3_beforemirror.odb)" "$(hash $run/results/4_1_cts.odb)"
done
for j in 0 1 2; do
  printf 'mirroring alone %d, fresh session, 1 thread: %s; result %s\n' "$j" \
    "$(grep -h 'DPL-0020' "$out/mirror$j/m.log" || echo 'no mirroring line')" "$(hash $out/mirror$j/out.odb)"
done
