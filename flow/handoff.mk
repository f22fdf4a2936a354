HANDOFF := $(FLOW_BUILD)/handoff
export HANDOFF_DIR := $(HANDOFF)
HANDOFF_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,slow typ fast,$(HANDOFF)/$(DESIGN)_$(corner).spef)
HANDOFF_SDCS := $(foreach mode,func bist shift capture,$(HANDOFF)/$(DESIGN)_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_pg.v \
  $(HANDOFF)/$(DESIGN).scandef \
  $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_LIBS)
HANDOFF_TIMING := flow/handoff_timing.tcl flow/handoff_corners.tcl flow/lib.tcl $(wildcard flow/sdc/*.sdc) /opt/signoff/sdc.tcl

.PHONY: handoff handoff-views handoff-check handoff-selftest

# the integrator's views from the final database, each read back once
handoff: handoff-views
	python3 flow/handoff_check.py

handoff-views: $(HANDOFF_VIEWS)

handoff-check:
	python3 flow/handoff_check.py $(CHECKS)

# every read-back check must fail on a damaged copy of its view
handoff-selftest: handoff-views
	python3 flow/handoff_selftest.py $(CHECKS)

# layout and netlists as the flow wrote them
$(HANDOFF)/$(DESIGN).gds: $(RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $(RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN)_pg.v: $(RESULTS)/6_final_pg.v
	@mkdir -p $(@D)
	cp $< $@

# the scan chains in shift order, traced from the final netlist
$(HANDOFF)/$(DESIGN).scandef: $(RESULTS)/6_final.v scripts/scan_shift.tcl
	@mkdir -p $(@D)/checks
	NETLIST=$< CHAINS_FILE=$(@D)/checks/chains.txt SCANDEF_FILE=$@ \
	  openroad -exit -no_init -no_splash -threads 1 scripts/scan_shift.tcl > $(@D)/checks/scandef.log 2>&1 || \
	  { rm -f $@; tail -n 20 $(@D)/checks/scandef.log; exit 1; }

# abstract, the checks' manifest and the corner SPEFs, in one session on the final database
$(HANDOFF)/$(DESIGN).lef: $(RESULTS)/6_final.odb flow/handoff.tcl flow/lib.tcl
	@mkdir -p $(@D)/checks
	$(OPENROAD) flow/handoff.tcl > $(@D)/checks/handoff.log 2>&1 || { tail -n 20 $(@D)/checks/handoff.log; exit 1; }

$(HANDOFF_SPEFS): $(HANDOFF)/$(DESIGN).lef
	@test -f $@ || { echo "$@ is missing: remove $< and run again"; exit 1; }

# each mode's constraints
$(HANDOFF)/$(DESIGN)_%.sdc: $(HANDOFF)/$(DESIGN).v $(HANDOFF_SPEFS) $(HANDOFF_TIMING)
	HANDOFF_MODE=$* sta -no_splash -exit flow/handoff_timing.tcl > $(HANDOFF)/checks/timing_$*.log 2>&1 || \
	  { tail -n 20 $(HANDOFF)/checks/timing_$*.log; exit 1; }

# each corner's timing model from the functional mode, in a session that holds that corner alone
define HANDOFF_MODEL
$(HANDOFF)/$(DESIGN)_$(2).lib: $(HANDOFF)/$(DESIGN).v $(HANDOFF_SPEFS) $(HANDOFF_TIMING) flow/handoff_model.tcl
	HANDOFF_CORNER=$(1) sta -no_splash -exit flow/handoff_model.tcl > $(HANDOFF)/checks/model_$(1).log 2>&1 || \
	  { tail -n 20 $(HANDOFF)/checks/model_$(1).log; exit 1; }
endef
$(eval $(call HANDOFF_MODEL,slow,slow_1p08V_125C))
$(eval $(call HANDOFF_MODEL,typ,typ_1p20V_25C))
$(eval $(call HANDOFF_MODEL,fast,fast_1p32V_m40C))
