# design
export DESIGN := noddy_clu
export LANES ?= 4
export RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# machine
export FLOW_THREADS ?= 8
# the tree repair stage runs on one thread, as every release has run it; the mirroring pass that gave one of two
# results from the same database (runs repeat-1 and repeat-2) is left out since run repeat-3
export CTS_THREADS := 1
export FLOW_BUILD ?= build/flow

# kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_antennanp

# synthesis
# the kit's area script maps for delay (map -B 0.9) and gave faster logic here than the speed script
export ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_area.script

# floorplan
# the outline fixed at RTL freeze: a 2,284.32 x 1,523.34 um core, 4,759 sites by 403 rows, in a 2,304.48 x 1,546.02 um
# die, sized from the frozen netlist at 52% and 3:2
export CORE_SITES := 4759
export CORE_ROWS := 403

# signals on Metal1 to Metal5, the pins on Metal2 and Metal3
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5

# the chip's TopMetal2 strap pair (plan, Release 1.1 decisions; integration notes, Supply): two straps of 10 um,
# VDD below and VSS above mid-height, at the kit's wide-line spacing of 5 um (TM2.bR); the filler keeps the kit's
# 3 um from drawn TopMetal2 (TM2Fil.c) on either side, and the corridor holds all of it (flow/taps.tcl)
export TM2_STRAP_WIDTH := 10.0
export TM2_STRAP_SPACE := 5.0
export TM2_FILL_CLEARANCE := 3.0

# placement
export PLACE_DENSITY := 0.62

# clock tree; the kit's fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE := 8
export CTS_CLUSTER_DIAMETER := 60
export CTS_BUF_DISTANCE := 200
export SETUP_SLACK_MARGIN := 0.0
export HOLD_SLACK_MARGIN := 0.05

# the specification's insertion delay and skew, from the clk pin to every register and macro clock pin
export CLOCK_LATENCY_MAX := 3.0
export CLOCK_SKEW_MAX := 0.6

# global routing: clock nets on Metal2 to Metal5 like the signals; kept on Metal4 and Metal5 they added 64 of the 78
# gcells of overflow on the bank channels' mouths (run grt-4)
export CLOCK_MIN_ROUTING_LAYER := Metal2

# capacity held back for detailed routing; 0.3 on every layer left 5,080 of overflow against 5,914 with 0.65 on
# Metal2, 0.5 on Metal3 and 0.15 above, and twenty rounds of congestion repair took 8 minutes against 33 for fifty
export GRT_ADJUST_METAL2 := 0.3
export GRT_ADJUST_METAL3 := 0.3
export GRT_ADJUST_UPPER := 0.3
export GRT_ITERATIONS := 20
# overflow left to repair and the incremental route; more than this is a floorplan fault
export GRT_OVERFLOW_TO_REPAIR := 100

# detailed routing; on the mouth floorplan the router went from 36,861 violations to 118 in six iterations and then
# lost only a few an iteration (106 at the ninth, 3.4 minutes each), 126 of 132 of them shorts to VDD or VSS beside the
# power grid's via stacks, so the first full pass stops at ten iterations and leaves the rest to the sign-off's
# routing check (run route-1). Antenna repair is the antenna stage's alone: this stage's own round stopped with
# ODB-0373 on a spare group's dont_touch tie net (run route-2)
export DRT_ITERATIONS := 10
export DRT_THREADS := 14
export ANTENNA_ROUNDS := 0
# rounds of repair and rerouting in the antenna stage; one left 12 of 283 nets (run route-2)
export ANTENNA_LATE_ROUNDS := 3

# ECO on the routed database: rounds of repair and rerouting on extracted parasitics, and the misses, as check/mode
# (setup/func, slew/bist), that it leaves alone; none. Two rounds repair and a third only measures. The second
# round's repair stopped with RSZ-0074 (no global route to a pin) in run closing-1, when it estimated from global
# routes; it now estimates from placement (flow/eco_session.tcl).
export ECO_ROUNDS ?= 2
export ECO_LISTED ?=

# electrical ECO: a driver is taken when its slew or load is over this share of the Liberty's limit, so that the
# reroute after the changes does not push a near miss over (run electrical-1 left three capacitance misses at 1.01
# to 1.07 times the limit, none of them listed before its reroute)
export ELEC_NEAR ?= 0.9
# rounds of changes in the electrical ECO stage; each later round takes what the reroute before it moved
# (3 since run release-1, whose last extraction after two rounds left a setup miss at slow that no round had listed;
# the slow stages on failing setup paths are listed now, and a third round takes what the second one leaves)
export ELEC_ROUNDS ?= 3
# a gate slower than this (ns, slow corner, extracted) on a failing setup path is resized one step in the electrical
# stage (flow/electrical_session.tcl, setup_needs)
export ELEC_SETUP_DELAY ?= 0.25
