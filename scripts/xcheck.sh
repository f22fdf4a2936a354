#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# the RTL in RTL_DIR (rtl/ by default), or a gate-level netlist or database from NETLIST or the first argument
netlist=${1:-${NETLIST:-}}
rtl=${RTL_DIR:-rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
if [ -n "$netlist" ]; then
  if [ ! -f "$netlist" ]; then
    echo "XCHECK FAIL netlist $netlist not found"
    exit 1
  fi
  work=${XCHECK_BUILD:-build/simscripts/xcheck/$(basename "${netlist%.*}")}
else
  work=${XCHECK_BUILD:-build/simscripts/xcheck/$(basename "$rtl")}
fi
mkdir -p "$work"

if [ -n "$netlist" ]; then
  if [[ $netlist == *.odb ]]; then
    echo "read_db {$netlist}; write_verilog {$work/netlist.v}" > "$work/write_netlist.tcl"
    if ! openroad -exit -no_init -no_splash -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1; then
      echo "XCHECK FAIL writing a netlist from $netlist, see $work/write_netlist.log"
      exit 1
    fi
    netlist=$work/netlist.v
  fi
  design=$netlist

  # register outputs delayed by 100 ps, as in the scan shift run, so that no register down the clock tree sees a
  # new value on the edge that made it
  sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_q_delay.v"
  if [ "$(grep -c 'buf #0.1 (Q' "$work/sg13g2_stdcell_q_delay.v")" -lt 10 ]; then
    echo "XCHECK FAIL register outputs not delayed in the cell models"
    exit 1
  fi
  library=$work/sg13g2_stdcell_q_delay.v
else
  design=$(ls "$rtl"/*.sv 2>/dev/null)
  if [ -z "$design" ]; then
    echo "XCHECK FAIL no RTL in $rtl"
    exit 1
  fi
  library=$cells/sg13g2_stdcell.v
fi

# the kit's memory models, whose outputs hold until the first read
iverilog -g2012 -s xcheck_tb -o "$work/sim.vvp" \
  "$memories/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$memories/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  "$memories/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  $design scripts/xcheck_tb.sv \
  -l "$library" -l "$cells/sg13g2_udp.v" > "$work/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v -e 'sorry: ifnone' -e 'sorry: constant selects' "$work/compile.log" | head -n 20
  echo "XCHECK FAIL compiling, see $work/compile.log"
  exit 1
fi

vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
simulated=$?
grep -e '^XCHECK' -e 'FATAL' "$work/sim.log"
if [ $simulated -ne 0 ] || grep -q 'XCHECK FAIL' "$work/sim.log" \
  || [ "$(grep '^XCHECK' "$work/sim.log" | tail -n 1 | cut -d ' ' -f 1-2)" != "XCHECK PASS" ]; then
  echo "XCHECK FAIL on ${netlist:-$rtl}, see $work/sim.log"
  exit 1
fi
