.PHONY: scan-shift xcheck own-checks bist-final bist-final-selftest taps-selftest probe-environment repeat-check compare-builds

# scan shift through every chain of a gate-level netlist or database, the routed netlist unless NETLIST is given
scan-shift:
	scripts/scan_shift.sh $(or $(NETLIST),build/flow/results/6_final.v)

# no output unknown after reset, on the RTL or, with NETLIST, on a gate-level netlist or database
xcheck:
	scripts/xcheck.sh $(NETLIST)

# test=mbist and test=mbist_fault of the bench on the final netlist, or NETLIST, with the PDK's macro models in
# Icarus; the selftest plants the fault list under test=mbist, which must then fail
bist-final:
	scripts/bist_final.sh $(or $(NETLIST),$(FLOW_BUILD)/results/6_final.v)

bist-final-selftest:
	scripts/bist_final.sh $(or $(NETLIST),$(FLOW_BUILD)/results/6_final.v) selftest

# the grid stage's feed-point check on the grid database: the plan's points pass, points moved onto the other net fail
taps-selftest:
	CHECK_DB=$(or $(CHECK_DB),$(FLOW_BUILD)/results/2_3_grid.odb) openroad -exit -no_init -no_splash scripts/taps_selftest.tcl

# the tree repair stage's result against the size of the process environment (runs/repeat-2.rst); judges nothing
probe-environment:
	scripts/probe_environment.sh $(or $(CLOCK_DB),$(FLOW_BUILD)/results/4_0_clock.odb) $(or $(OUT),build/probe_environment) $(LENGTHS)

# one stage (STAGE) run in two process environments on the same inputs (SOURCE, a build folder, default the flow's),
# every result file compared; fails on any difference. AGAINST_SOURCE=1 runs the second environment alone and
# compares with SOURCE's own results (CI, after its flow)
repeat-check:
	REPEAT_AGAINST_SOURCE=$(or $(AGAINST_SOURCE),0) scripts/repeat_check.sh $(STAGE) $(or $(SOURCE),$(FLOW_BUILD)) $(OUT)

# two build folders (BUILD_A, BUILD_B: the flow folders of two runs) compared stage by stage, every result file by
# digest; fails on any difference
compare-builds:
	scripts/compare_builds.sh $(BUILD_A) $(BUILD_B)

# the project's own checks on the final layout, each run even when an earlier one fails; a summary line each
FINAL_DB := build/flow/results/6_final.odb
own-checks:
	@mkdir -p build/own/logs build/own/reports; status=0; \
	for corner in slow fast; do \
	  CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=build/flow/results/6_final.spef CLOCK_CORNER=$$corner FLOW_BUILD=build/own \
	    openroad -exit -no_init -no_splash -threads 4 scripts/clock_report.tcl > build/own/clock_$$corner.log 2>&1 || status=1; \
	  tail -n 4 build/own/clock_$$corner.log; \
	done; \
	CHECK_DB=$(FINAL_DB) openroad -exit -no_init -no_splash scripts/check_spares.tcl > build/own/spares.log 2>&1 || status=1; tail -n 1 build/own/spares.log; \
	CHECK_DB=$(FINAL_DB) openroad -exit -no_init -no_splash scripts/check_decap.tcl > build/own/decap.log 2>&1 || status=1; tail -n 1 build/own/decap.log; \
	CHECK_DB=$(FINAL_DB) FLOW_BUILD=build/flow openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > build/own/floorplan.log 2>&1 || status=1; tail -n 1 build/own/floorplan.log; \
	scripts/scan_shift.sh build/flow/results/6_final.v > build/own/scan_shift.log 2>&1 || status=1; tail -n 2 build/own/scan_shift.log; \
	scripts/xcheck.sh build/flow/results/6_final.v > build/own/xcheck.log 2>&1 || status=1; tail -n 2 build/own/xcheck.log; \
	$(PYTHON_EXE) scripts/density.py build/flow/results/6_final.gds > build/own/density.log 2>&1 || status=1; tail -n 10 build/own/density.log; \
	exit $$status
