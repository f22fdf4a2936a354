#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# the gate-level netlist or database from the first argument or NETLIST; a second argument "selftest" runs the
# bench's fault list under test=mbist, which expects every flag clear and must fail
netlist=${1:-${NETLIST:-}}
mode=${2:-check}
if [ -z "$netlist" ] || [ ! -f "$netlist" ]; then
  echo "BIST FAIL no netlist: give NETLIST=<gate-level netlist or OpenROAD database> ('$netlist')"
  exit 1
fi
if [ "$mode" != check ] && [ "$mode" != selftest ]; then
  echo "BIST FAIL unknown mode '$mode', give check or selftest"
  exit 1
fi
work=${BIST_BUILD:-build/simscripts/bist_final/$(basename "${netlist%.*}")}
mkdir -p "$work"
rm -f "$work"/run.*
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
faults=u_bank6:a:45:17:0,u_flag1:a:165:9:1,u_flag2:b:20:3:0,u_mask:a:300:30:1,u_parent:b:511:0:0
period_ns=8.696
started=$(date +%s)

if [[ $netlist == *.odb ]]; then
  echo "read_db {$netlist}; write_verilog {$work/netlist.v}" > "$work/write_netlist.tcl"
  if ! openroad -exit -no_init -no_splash -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1; then
    echo "BIST FAIL writing a netlist from $netlist, see $work/write_netlist.log"
    exit 1
  fi
  netlist=$work/netlist.v
fi
echo "BIST netlist $netlist"

# the PDK's models of the three macros, renamed with the prefix pdk_ and otherwise unchanged
models=()
for macro in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
  sed -E 's/^module RM_IHPSG13_/module pdk_RM_IHPSG13_/' "$memories/$macro.v" > "$work/pdk_$macro.v"
  if [ "$(diff "$memories/$macro.v" "$work/pdk_$macro.v" | grep -c '^>')" -ne 1 ]; then
    echo "BIST FAIL renaming the PDK model $macro"
    exit 1
  fi
  models+=("$work/pdk_$macro.v")
done
echo "BIST PDK models: $memories/RM_IHPSG13_{1P_64x64,2P_256x16,2P_512x32}_c2_bm_bist.v"

# Icarus runs the function of these models only, so what it leaves out is printed with every result.
echo "BIST not checked: timing checks and clock-to-output delays of the PDK models, which Icarus does not evaluate"
echo "BIST the PDK models have no fault input, so planted read faults are laid over their read data (bist_final_port)"

# The bench's package is replaced by one that Icarus can compile, with a queue for the associative array. It must
# still declare every name of the bench's own package.
declared() {
  grep -oE '^\s*(bit|realtime|function automatic void) +memory_[a-z_]+' "$1" | grep -oE 'memory_[a-z_]+$' | sort
}
missing=$(comm -23 <(declared tb/clu_memory_watch.sv) <(declared scripts/bist_final_watch.sv) | paste -s -d ' ')
if [ -z "$(declared tb/clu_memory_watch.sv)" ] || [ -n "$missing" ]; then
  echo "BIST FAIL the Icarus copy of package clu_memory_watch lacks: ${missing:-no name found in tb/clu_memory_watch.sv}"
  exit 1
fi

# Icarus lacks num() on arrays and case on strings, so the bench is compiled from a copy with these two rewritten
# and nothing else; a bench that changes elsewhere in these places stops the run. The 19 lines: the two size()
# calls, the case's first and last lines, its 14 runs (bist_busy, bist_reset_status and frame_4096 among them)
# and its default.
sed 's/memory_march_ns\.num()/memory_march_ns.size()/g' tb/noddy_clu_tb.sv | awk '
  /^    case \(test\)$/ { print "    begin"; inside = 1; next }
  inside && /^      "[a-z0-9_]+": / { sub(/^      "/, "      if (test == \""); sub(/": /, "\") "); print $0 " else"; next }
  inside && /^      default: / { sub(/default: /, ""); print; next }
  inside && /^    endcase$/ { print "    end"; inside = 0; next }
  { print }' > "$work/noddy_clu_tb.sv"
rewritten=$(diff tb/noddy_clu_tb.sv "$work/noddy_clu_tb.sv" | grep -c '^>')
if [ "$rewritten" -ne 19 ] || [ "$(wc -l < tb/noddy_clu_tb.sv)" -ne "$(wc -l < "$work/noddy_clu_tb.sv")" ]; then
  echo "BIST FAIL $rewritten lines of the bench rewritten for Icarus, 19 expected"
  exit 1
fi

# register outputs delayed by 100 ps, as in the scan shift run
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_q_delay.v"
if [ "$(grep -c 'buf #0.1 (Q' "$work/sg13g2_stdcell_q_delay.v")" -lt 10 ]; then
  echo "BIST FAIL register outputs not delayed in the cell models"
  exit 1
fi

iverilog -g2012 -s noddy_clu_tb -s bist_final_status -o "$work/sim.vvp" \
  scripts/bist_final_watch.sv "${models[@]}" \
  "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  scripts/bist_final_port.sv scripts/bist_final_macros.sv \
  "$netlist" "$work/noddy_clu_tb.sv" scripts/bist_final_status.sv \
  -l "$work/sg13g2_stdcell_q_delay.v" -l "$cells/sg13g2_udp.v" > "$work/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v 'sorry: ifnone' "$work/compile.log" | head -n 20
  echo "BIST FAIL compiling $netlist, see $work/compile.log"
  exit 1
fi
echo "BIST compiled in $(( $(date +%s) - started )) s"

# the fail flags that the fault list must raise, parent first as BIST_STAT holds them
names=(u_parent u_mask u_flag2 u_flag1 u_flag0 u_bank9 u_bank8 u_bank7 u_bank6 u_bank5 u_bank4 u_bank3 u_bank2 u_bank1 u_bank0)
clear=000000000000000
planted=""
for name in "${names[@]}"; do
  if [[ ",$faults" == *",$name:"* ]]; then planted+=1; else planted+=0; fi
done
planted_names=$(echo "$faults" | tr ',' '\n' | cut -d : -f 1 | paste -s -d ' ')

if [ "$mode" = selftest ]; then
  runs=("mbist_planted|+test=mbist +memory_fault=$faults")
else
  runs=("mbist|+test=mbist" "mbist_fault|+test=mbist_fault +memory_fault=$faults")
fi

# the runs side by side, one process each
for run in "${runs[@]}"; do
  name=${run%%|*}
  (
    start=$(date +%s)
    vvp -n "$work/sim.vvp" ${run#*|} +period_ns=$period_ns > "$work/run.$name.log" 2>&1
    echo "$? $(( $(date +%s) - start ))" > "$work/run.$name.status"
  ) &
done
wait

# A run passes as in the bench's own rule, BENCH PASS last before $finish and no failure on the way. Its readouts of
# BIST_STAT with done set must also hold exactly the flags due: the planted ones on the first readout of
# mbist_fault and none on every other.
failed=0
for run in "${runs[@]}"; do
  name=${run%%|*}
  log=$work/run.$name.log
  read -r code seconds < "$work/run.$name.status"
  verdict=$(awk '/\$finish called|^VVP/ {exit} {print}' "$log" \
    | grep -v -e '^FIGURE ' -e '^BIST_STAT ' -e '^[[:space:]]*$' | tail -n 1)
  grep -e '^memory fault in' -e '^BIST fail flags due' "$log" | sed 's/^/  /'
  flag_words=()
  while read -r at flags; do
    line=""
    for index in "${!names[@]}"; do line="${names[index]} ${flags:index:1}, $line"; done
    echo "  BIST_STAT at $at ns, done 1, fail flag of each macro: ${line%, }"
    flag_words+=("$flags")
  done < <(awk '/^BIST_STAT/ && / done 1,/ {print $3, $9}' "$log")
  due=()
  for index in "${!flag_words[@]}"; do
    if [ "$name" = mbist_planted ] || { [ "$name" = mbist_fault ] && [ "$index" -eq 0 ]; }; then
      due+=("$planted")
    else
      due+=("$clear")
    fi
  done
  count=${#flag_words[@]}
  read_right=0
  [ "$count" -gt 0 ] && [ "${flag_words[*]}" = "${due[*]}" ] && read_right=1

  if [ "$mode" = selftest ]; then
    # the failure must come from the flags alone, as read through the test access port
    others=$(grep '^error: ' "$log" | grep -v -c "^error: BIST fail flags $planted where $clear was due")
    if [ "$code" -eq 0 ] && [ "$verdict" != "BENCH PASS" ] && [ "$others" -eq 0 ] && [ "$read_right" -eq 1 ] \
      && grep -q "^error: BIST fail flags $planted where $clear was due" "$log"; then
      printf 'BIST %-14s fails %5d s  %s on the planted flags only, as it must\n' "$name" "$seconds" "$verdict"
    else
      failed=$((failed + 1))
      printf 'BIST %-14s WRONG %6d s  %s\n' "$name" "$seconds" "${verdict:-no verdict}"
      grep -m 5 -e 'BENCH FAIL' -e '^error: ' -e 'FATAL' -e 'ERROR' "$log" | sed 's/^/  /'
    fi
  elif [ "$code" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [ "$read_right" -eq 1 ] \
    && ! grep -q -e 'BENCH FAIL' -e '^error: ' -e 'FATAL' -e 'ERROR' "$log"; then
    printf 'BIST %-14s pass %6d s  %d readouts as due\n' "$name" "$seconds" "$count"
  else
    failed=$((failed + 1))
    printf 'BIST %-14s FAIL %6d s  %s\n' "$name" "$seconds" "${verdict:-no verdict}"
    [ "$read_right" -eq 1 ] || echo "  readouts with done set: ${flag_words[*]:-none}, due: ${due[*]:-one or more}"
    grep -m 5 -e 'BENCH FAIL' -e '^error: ' -e 'FATAL' -e 'ERROR' "$log" | sed 's/^/  /'
  fi
done
total=$(( $(date +%s) - started ))

if [ "$mode" = selftest ]; then
  if [ $failed -ne 0 ]; then
    echo "BIST FAIL selftest: test=mbist with faults planted in $planted_names did not fail on their flags alone ($total s)"
    exit 1
  fi
  echo "BIST PASS selftest: test=mbist failed on the flags of $planted_names, as it must ($total s)"
  exit 0
fi
if [ $failed -ne 0 ]; then
  echo "BIST FAIL $failed of ${#runs[@]} runs on $netlist with the PDK's macro models, see $work ($total s)"
  exit 1
fi
echo "BIST PASS on all 15 macros, and the faults planted in $planted_names flagged by their own macros ($total s)"
