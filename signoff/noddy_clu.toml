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

# crossings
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
reason = "the BIST fail flags enter the status register only while the synchronized done is high, after which they no longer change"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the test access port's own asynchronous reset (interface document, Resets), which clears its tck registers directly; its path is bounded to one tck period by the SDC's set_max_delay"

# the test access port's registers take tck straight from its pin, while in shift mode the scan ports' registers sit at
# the end of the core tree behind the root mux, so the two groups of port registers are clocked about 2 ns apart
[[timing.offset]]
name = ["u_tap.*"]
reason = "test access port registers on tck from the pin, apart from the core tree that clocks the scan chains in shift mode"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis, so the synthesized netlist has no chains"

# power at the dense-scene workload; the chip's TopMetal2 strap pair taps each rail onto the TopMetal1 straps at
# x = W/10, 3W/10, 5W/10, 7W/10 and 9W/10 at mid-height, and these ten taps are the only feed points (flow/grid.tcl
# writes the same points to the build's power_sources.toml from the floorplan)
[power]
workload = "test=workload"
sources.VDD = [["TopMetal1", 230.448, 773.010], ["TopMetal1", 691.344, 773.010], ["TopMetal1", 1152.240, 773.010], ["TopMetal1", 1613.136, 773.010], ["TopMetal1", 2074.032, 773.010]]
sources.VSS = [["TopMetal1", 244.448, 773.010], ["TopMetal1", 705.344, 773.010], ["TopMetal1", 1166.240, 773.010], ["TopMetal1", 1627.136, 773.010], ["TopMetal1", 2088.032, 773.010]]
