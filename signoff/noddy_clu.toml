include = "signoff/noddy_clu.limits.toml"
design = "design.json"
patience = 4

# the flow's results folder; -D results=... judges a second build folder
[vars]
results = "build/flow/results"

[files]
synth = "$results/1_synth.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

# memories, with the PDK's own views: the flow platform's copy of the 64x64 Liberty gives its outputs a
# capacitance limit that no driver meets
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/clu_memory_watch.sv", "tb/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/clu_memory_watch.sv", "tb/RM_IHPSG13_2P_256x16_c2_bm_bist.sv"]
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/clu_memory_watch.sv", "tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# crossings. In shift and capture every register is on tck (the core registers behind the root mux, the test access
# port's from the pin), so the crossings below lie inside one clock there: those paths are timed as paths, with no
# exception, and the ECO stage repairs their hold in capture (the BIST start level into its synchronizer's first
# stage); rst_n passes the reset synchronizer straight through in both modes and is bounded to one tck period
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "outside pin, asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.*"]
to = ["u_mbist.*"]
reason = "the BIST start level crosses from tck to clk through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done_q"]
to = ["u_tap.*"]
reason = "the BIST done level crosses from clk to tck through the test access port's two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_q"]
to = ["u_tap.dr_q"]
reason = "the BIST fail flags enter the status register only while the synchronized done is high, and they change only from a start until done rises. A start needs the level seen low, which clears done in clk within three clk cycles and its synchronized copy two tck edges later, ahead of the four tck cycles the next start level takes to rise. rst_n, trst_n and a falling level clear done and keep the flags"

# capture searches the capture edge's paths with scan_mode 1, where the reset synchronizer passes rst_n straight to
# the core registers' resets (shift is not searched: it only shifts the chains)
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "in scan capture, as in shift, the reset synchronizer passes rst_n straight to the core registers (scan_mode 1), so that the tester holds the reset; rst_n stays high while shifting and capturing (integration notes, Scan), and its path is bounded to one tck period by the capture SDC's set_max_delay"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the test access port's own asynchronous reset (interface document, Resets), which clears its tck registers directly; its path is bounded to one tck period by the SDC's set_max_delay"

# the test access port's registers take tck straight from its pin, while in shift and capture modes the scan ports'
# registers sit at the end of the core tree behind the root mux, so the two groups of port registers are clocked about
# 2 ns apart
[[timing.offset]]
name = ["u_tap.*"]
reason = "test access port registers on tck from the pin, apart from the core tree that clocks the scan chains in shift and capture modes"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis, so the synthesized netlist has no chains"

# power at the dense-scene workload; the chip's TopMetal2 strap pair crosses about mid-height, VDD below and VSS above
# (10 um straps 5 um apart), and drops five taps per rail: VDD at x = W/10, 3W/10 ... 9W/10 on the VDD TopMetal1 straps
# and the VDD strap's centre line, VSS 14 um east of each on the VSS TopMetal1 straps and the VSS strap's centre line.
# These ten taps are the only feed points (flow/taps.tcl gives the grid stage the same points, and it stops unless
# each lies on TopMetal1 of its own net; the floorplan check compares the two lists)
[power]
workload = "test=workload"
sources.VDD = [["TopMetal1", 230.448, 765.510], ["TopMetal1", 691.344, 765.510], ["TopMetal1", 1152.240, 765.510], ["TopMetal1", 1613.136, 765.510], ["TopMetal1", 2074.032, 765.510]]
sources.VSS = [["TopMetal1", 244.448, 780.510], ["TopMetal1", 705.344, 780.510], ["TopMetal1", 1166.240, 780.510], ["TopMetal1", 1627.136, 780.510], ["TopMetal1", 2088.032, 780.510]]
