include flow/config.mk

STAGE := tclsh flow/stage.tcl
OPENROAD := openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)
RESULTS := $(FLOW_BUILD)/results
COMMON := flow/lib.tcl
ROADS := $(COMMON) flow/setup.tcl $(wildcard flow/sdc/*.sdc) /opt/signoff/sdc.tcl
KIT_VARS := PLATFORM_DIR SRAM_DIR MACROS DONT_USE FLOW_THREADS MIN_ROUTING_LAYER MAX_ROUTING_LAYER

.PHONY: synth floorplan scan grid place-global place ci-flow check-floorplan paths image clock cts clock-report route-global-first route-global congestion \
  route-detail route-antenna eco electrical finish gds final picture floorplan-picture signoff

synth:
	@$(STAGE) synth $(RESULTS)/1_synth.v -files $(COMMON) flow/synth.tcl flow/sdc/func.sdc $(RTL_FILES) \
	  -vars DESIGN LANES RTL_FILES ABC_SCRIPT $(KIT_VARS) -- yosys -c flow/synth.tcl

floorplan: synth
	@$(STAGE) floorplan $(RESULTS)/2_1_floorplan.odb -files $(RESULTS)/1_synth.v $(RESULTS)/1_synth.instances \
	  $(ROADS) flow/floorplan.tcl flow/pins.tcl \
	  -vars CORE_SITES CORE_ROWS $(KIT_VARS) -- $(OPENROAD) flow/floorplan.tcl

scan: floorplan
	@$(STAGE) scan $(RESULTS)/2_2_scan.odb -after floorplan -files $(ROADS) flow/scan.tcl \
	  -vars $(KIT_VARS) -- $(OPENROAD) flow/scan.tcl

grid: scan
	@$(STAGE) grid $(RESULTS)/2_3_grid.odb -after scan -files $(ROADS) flow/grid.tcl flow/taps.tcl \
	  -vars TM2_STRAP_WIDTH TM2_STRAP_SPACE TM2_FILL_CLEARANCE $(KIT_VARS) -- $(OPENROAD) flow/grid.tcl

place-global: grid
	@$(STAGE) place-global $(RESULTS)/3_1_global.odb -after grid -files $(ROADS) flow/place_global.tcl flow/channels.tcl flow/spares.tcl flow/pins.tcl flow/stitch.tcl \
	  -vars PLACE_DENSITY $(KIT_VARS) -- $(OPENROAD) flow/place_global.tcl

place: place-global
	@$(STAGE) place $(RESULTS)/3_2_detail.odb -after place-global -files $(ROADS) flow/place_detail.tcl \
	  -vars $(KIT_VARS) -- $(OPENROAD) flow/place_detail.tcl

# CI: the flow through placement, the early sign-off run on the placed database, and the floorplan check;
# the check's keep-outs only mean something once the cells are legal, so CI goes on to detailed placement
ci-flow: place
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_2_detail.odb
	CHECK_DB=$(RESULTS)/3_2_detail.odb openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

check-floorplan:
	CHECK_DB=$(or $(CHECK_DB),$(RESULTS)/3_2_detail.odb) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# worst failing paths by unit, and a small picture of the placement
paths: place
	PATHS_DB=$(RESULTS)/3_2_detail.odb $(OPENROAD) flow/paths.tcl > $(FLOW_BUILD)/logs/paths.log

image: place
	IMAGE_DB=$(RESULTS)/3_2_detail.odb IMAGE_PNG=$(FLOW_BUILD)/reports/3_2_detail.png \
	  openroad -exit -no_init -no_splash flow/image.tcl

clock: place
	@$(STAGE) clock $(RESULTS)/4_0_clock.odb -after place -files $(ROADS) flow/clock.tcl \
	  -vars CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE $(KIT_VARS) -- $(OPENROAD) flow/clock.tcl

cts: clock
	@$(STAGE) cts $(RESULTS)/4_1_cts.odb -after clock -files $(ROADS) flow/cts.tcl \
	  -vars SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN CTS_THREADS $(KIT_VARS) -- \
	  env FLOW_THREADS=$(CTS_THREADS) openroad -exit -no_init -no_splash -threads $(CTS_THREADS) flow/cts.tcl

# insertion delay and skew at each corner; fails over the limits
clock-report: cts
	@status=0; for corner in slow fast; do \
	  CLOCK_DB=$(or $(CLOCK_DB),$(RESULTS)/4_1_cts.odb) CLOCK_CORNER=$$corner \
	    openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) scripts/clock_report.tcl > $(FLOW_BUILD)/logs/clock_$$corner.log 2>&1 || status=1; \
	  grep -E '^(clock clk|  (min|max) latency|  skew|FAIL|passed)' $(FLOW_BUILD)/logs/clock_$$corner.log || \
	    tail -n 20 $(FLOW_BUILD)/logs/clock_$$corner.log; \
	done; exit $$status

GRT_VARS := CLOCK_MIN_ROUTING_LAYER GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 GRT_ADJUST_UPPER GRT_ITERATIONS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN

# the first global route, its overflow and timing reports, and a first repair on its parasitics
route-global-first: cts
	@$(STAGE) route-global-first $(RESULTS)/5_0_grt.odb -after cts -files $(ROADS) flow/route_global.tcl flow/repair.tcl \
	  -vars $(GRT_VARS) GRT_OVERFLOW_TO_REPAIR $(KIT_VARS) -- $(OPENROAD) flow/route_global.tcl

# a fresh global route of the repaired netlist and a second repair on its parasitics, in a session of its own
route-global: route-global-first
	@$(STAGE) route-global $(RESULTS)/5_1_grt.odb -after route-global-first -files $(ROADS) flow/route_repair.tcl flow/repair.tcl \
	  -vars $(GRT_VARS) $(KIT_VARS) -- $(OPENROAD) flow/route_repair.tcl

# congestion picture of the last global route, failed ones too: macros dark, gcells at 90% of capacity light,
# overflowing gcells red
congestion:
	$(PYTHON_EXE) flow/image.py $(FLOW_BUILD)/reports/5_1_grt.gcells $(FLOW_BUILD)/reports/5_1_grt.png

route-detail: route-global
	@$(STAGE) route-detail $(RESULTS)/5_2_route.odb -after route-global -files $(ROADS) flow/route_detail.tcl flow/decap.tcl \
	  -vars DRT_ITERATIONS DRT_THREADS ANTENNA_ROUNDS $(KIT_VARS) -- $(OPENROAD) flow/route_detail.tcl

# the antenna repair again, after the detailed-route stage's own round stopped (run route-2)
route-antenna: route-detail
	@$(STAGE) route-antenna $(RESULTS)/5_3_antenna.odb -after route-detail -files $(ROADS) flow/route_antenna.tcl flow/decap.tcl \
	  -vars DRT_ITERATIONS DRT_THREADS ANTENNA_LATE_ROUNDS $(KIT_VARS) -- $(OPENROAD) flow/route_antenna.tcl

# timing on extracted parasitics in every mode, with hold, setup and electrical repair and an incremental route
# while anything is left; router violations or new antenna nets stop the flow here after 5_4_eco.odb is written
eco: route-antenna
	@$(STAGE) eco $(RESULTS)/5_4_eco.odb -after route-antenna -files $(ROADS) flow/eco.tcl flow/eco_session.tcl flow/route_incremental.tcl flow/route_fresh.tcl flow/decap.tcl \
	  -vars ECO_ROUNDS ECO_LISTED SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN GRT_ITERATIONS DRT_ITERATIONS DRT_THREADS ANTENNA_LATE_ROUNDS $(KIT_VARS) -- tclsh flow/eco.tcl

# slew and capacitance misses on extracted parasitics in every mode, each driver resized or buffered by its
# extracted figures, routed by the ECO stage's route step and measured again; router violations or antenna nets
# stop the flow here after 5_5_electrical.odb is written. Run once by hand on closing-2's ECO database (runs/closing-2.rst:
# setup -1.967 to +0.108 ns at slow, slew misses 23 to 0, capacitance 32 to 3, hold met), then chained before finish
electrical: eco
	@$(STAGE) electrical $(RESULTS)/5_5_electrical.odb -after eco -files $(ROADS) flow/electrical.tcl flow/electrical_session.tcl \
	  flow/eco_session.tcl flow/route_incremental.tcl flow/route_fresh.tcl flow/decap.tcl \
	  -vars ELEC_NEAR ELEC_ROUNDS ELEC_SETUP_DELAY ECO_LISTED SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN GRT_ITERATIONS DRT_ITERATIONS DRT_THREADS ANTENNA_LATE_ROUNDS $(KIT_VARS) -- tclsh flow/electrical.tcl

finish: electrical
	@$(STAGE) finish $(RESULTS)/6_final.odb -after electrical -files $(ROADS) flow/finish.tcl \
	  -vars $(KIT_VARS) -- $(OPENROAD) flow/finish.tcl

# the layout: cells and macros streamed from the final DEF, then density fill
gds: finish
	@$(STAGE) gds $(RESULTS)/6_final.gds -after finish -files flow/gds.py flow/fill.py \
	  -vars PLATFORM_DIR SRAM_DIR TM2_STRAP_WIDTH TM2_STRAP_SPACE TM2_FILL_CLEARANCE -- bash -c 'GDS_DEF=$(RESULTS)/6_final.def GDS_OUT=$(RESULTS)/6_1_merged.gds $(PYTHON_EXE) flow/gds.py && \
	    FILL_IN=$(RESULTS)/6_1_merged.gds FILL_OUT=$(RESULTS)/6_final.gds $(PYTHON_EXE) flow/fill.py'

final: gds

# a small picture of the routed layout before fill, for the run records
picture:
	PICTURE_GDS=$(RESULTS)/6_1_merged.gds PICTURE_PNG=$(FLOW_BUILD)/reports/6_final.png $(PYTHON_EXE) flow/picture.py

# the floorplan with the macros named and the cells coloured by unit, from any placed database (FLOORPLAN_DB)
FLOORPLAN_DB ?= $(RESULTS)/6_final.odb
floorplan-picture:
	mkdir -p $(FLOW_BUILD)/reports
	UNITS_DB=$(FLOORPLAN_DB) UNITS_LIST=$(FLOW_BUILD)/reports/floorplan.units $(OPENROAD) flow/units.tcl
	$(PYTHON_EXE) flow/units.py $(FLOW_BUILD)/reports/floorplan.units $(FLOW_BUILD)/reports/floorplan.png
	rm $(FLOW_BUILD)/reports/floorplan.units

# the whole sign-off on the final layout, on a pinned number of cores, its figures written to runs/signoff.csv, then
# the project's own checks on the same layout; either failing fails the target
SIGNOFF_FLAGS ?= -j 8 --record
signoff: final
	status=0; signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) || status=1; $(MAKE) own-checks || status=1; exit $$status
