#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-${NETLIST:-}}
if [ -z "$netlist" ] || [ ! -f "$netlist" ]; then
  echo "SCAN FAIL no netlist: give NETLIST=<gate-level netlist or OpenROAD database> ('$netlist')"
  exit 1
fi
work=${SCAN_BUILD:-build/simscripts/scan_shift/$(basename "${netlist%.*}")}
mkdir -p "$work"

# a database is written out as a netlist first
if [[ $netlist == *.odb ]]; then
  echo "read_db {$netlist}; write_verilog {$work/netlist.v}" > "$work/write_netlist.tcl"
  if ! openroad -exit -no_init -no_splash -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1; then
    echo "SCAN FAIL writing a netlist from $netlist, see $work/write_netlist.log"
    exit 1
  fi
  netlist=$work/netlist.v
fi
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# chains from the netlist
NETLIST=$netlist CHAINS_FILE=$work/chains.txt \
  openroad -exit -no_init -no_splash -threads 1 scripts/scan_shift.tcl > "$work/trace.log" 2>&1
traced=$?
grep '^SCAN' "$work/trace.log"
if [ $traced -ne 0 ] || ! grep -q '^SCAN traced' "$work/trace.log"; then
  echo "SCAN FAIL tracing the chains of $netlist, see $work/trace.log"
  exit 1
fi
lengths=$(awk '{printf "+length%d=%d +inverted%d=%d ", $1, $2, $1, $3}' "$work/chains.txt")

# every register output gets 100 ps, because with zero-delay cells Icarus can update a register's Q before a
# register further down the clock tree sees the same edge, and that register then loses its bit.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_q_delay.v"
delayed=$(grep -c 'buf #0.1 (Q' "$work/sg13g2_stdcell_q_delay.v")
if [ "$delayed" -lt 10 ]; then
  echo "SCAN FAIL only $delayed register outputs delayed in the cell models"
  exit 1
fi

# the kit's memory models, since Icarus can't read the bench's
iverilog -g2012 -s scan_shift_tb -o "$work/sim.vvp" \
  "$memories/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$memories/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  "$memories/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$netlist" scripts/scan_shift_tb.sv \
  -l "$work/sg13g2_stdcell_q_delay.v" -l "$cells/sg13g2_udp.v" > "$work/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v 'sorry: ifnone' "$work/compile.log" | head -n 20
  echo "SCAN FAIL compiling $netlist, see $work/compile.log"
  exit 1
fi

vvp -n "$work/sim.vvp" $lengths > "$work/sim.log" 2>&1
simulated=$?
grep -e '^SCAN' -e 'FATAL' "$work/sim.log"
if [ $simulated -ne 0 ] || grep -q 'SCAN FAIL' "$work/sim.log" \
  || [ "$(grep '^SCAN' "$work/sim.log" | tail -n 1 | cut -d ' ' -f 1-2)" != "SCAN PASS" ]; then
  echo "SCAN FAIL shifting through the chains of $netlist, see $work/sim.log"
  exit 1
fi
