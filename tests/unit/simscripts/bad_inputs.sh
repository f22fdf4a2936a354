#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../.."

# each bad input must make its script fail with the given line
netlist=${1:-${NETLIST:-}}
if [ -z "$netlist" ] || [ ! -f "$netlist" ]; then
  echo "give NETLIST=<gate-level netlist with stitched chains>"
  exit 1
fi
work=build/simscripts/bad_inputs
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    echo "$name: passed a bad input"
    failed=$((failed + 1))
  elif grep -q -e "$pattern" "$work/$name.log"; then
    echo "$name: failed as expected: $(grep -m 1 -e "$pattern" "$work/$name.log")"
    passed=$((passed + 1))
  else
    echo "$name: failed without '$pattern', see $work/$name.log"
    failed=$((failed + 1))
  fi
}

# port hold register of the BIST without its reset
mkdir -p "$work/rtl_port_hold"
cp rtl/*.sv "$work/rtl_port_hold/"
python3 - "$work/rtl_port_hold/clu_mbist.sv" <<'PYTHON'
import re, sys
path = sys.argv[1]
text = open(path).read()
changed = re.sub(r"(if \(!rst_n\) begin\n\s*bist_sel_q <= 1'b0;\n)\s*port_hold_q <= 1'b0;\n", r"\1", text)
assert changed != text, "no port_hold_q reset found"
open(path, "w").write(changed)
PYTHON
expect_failure xcheck_port_hold 'XCHECK FAIL s_axis_tready' env RTL_DIR="$work/rtl_port_hold" scripts/xcheck.sh

# first scan input of chain 3 taken from chain 4's input buffer
sed 's/\.SCD(scan_in_buffer_3_out)/.SCD(scan_in_buffer_4_out)/' "$netlist" > "$work/chain3_input.v"
if cmp -s "$netlist" "$work/chain3_input.v"; then
  echo "chain3_input: no scan_in_buffer_3_out load to move"
  failed=$((failed + 1))
else
  expect_failure scan_chain3_input 'SCAN FAIL chain 3: reaches input port scan_in\[4\]' scripts/scan_shift.sh "$work/chain3_input.v"
fi

# last flop of chain 5 with its scan enable tied low, which tracing does not look at
python3 - "$netlist" "$work/chain5_enable.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
tail = re.search(r"scan_out_buffer_5 \(\.X\(scan_out_net_5\),\s*\.A\(([^)]*?)\s*\)\);", text).group(1)
flop = re.search(r"sg13g2_sdfrbpq?_\d+ [^(]*\((?:[^;]*?)\.Q\(" + re.escape(tail) + r"\s*\)[^;]*;", text)
block = flop.group(0)
tied = re.sub(r"\.SCE\([^)]*\)", ".SCE(1'b0)", block)
assert tied != block
open(sys.argv[2], "w").write(text.replace(block, tied))
PYTHON
expect_failure scan_chain5_enable 'SCAN FAIL chain 5: traced length 934, measured none' scripts/scan_shift.sh "$work/chain5_enable.v"

# the same simulation told that chain 2 is one flop shorter than traced
lengths=$(awk '{printf "+length%d=%d +inverted%d=%d ", $1, $2 - ($1 == 2), $1, $3}' \
  build/simscripts/scan_shift/chain5_enable/chains.txt)
expect_failure scan_chain2_length 'SCAN FAIL chain 2: traced length 934, measured 935' \
  vvp -n build/simscripts/scan_shift/chain5_enable/sim.vvp $lengths

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
