HANDOFF := $(FLOW_BUILD)/handoff
export HANDOFF_DIR := $(HANDOFF)
HANDOFF_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,slow typ fast,$(HANDOFF)/$(DESIGN)_$(corner).spef)
HANDOFF_SDCS := $(foreach mode,func bist shift,$(HANDOFF)/$(DESIGN)_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_pg.v \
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

# abstract, the checks' manifest and the corner SPEFs, in one session on the final database
$(HANDOFF)/$(DESIGN).lef: $(RESULTS)/6_final.odb flow/handoff.tcl flow/lib.tcl
	@mkdir -p $(@D)/checks
	$(OPENROAD) flow/handoff.tcl > $(@D)/checks/handoff.log 2>&1 || { tail -n 20 $(@D)/checks/handoff.log; exit 1; }

$(HANDOFF_SPEFS): $(HANDOFF)/$(DESIGN).lef
	@test -f $@ || { echo "$@ is missing: remove $< and run again"; exit 1; }

# each mode's constraints, and with the functional mode the timing models
$(HANDOFF)/$(DESIGN)_%.sdc: $(HANDOFF)/$(DESIGN).v $(HANDOFF_SPEFS) $(HANDOFF_TIMING)
	HANDOFF_MODE=$* sta -no_splash -exit flow/handoff_timing.tcl > $(HANDOFF)/checks/timing_$*.log 2>&1 || \
	  { tail -n 20 $(HANDOFF)/checks/timing_$*.log; exit 1; }

$(HANDOFF_LIBS): $(HANDOFF)/$(DESIGN)_func.sdc
	@test -f $@ || { echo "$@ is missing: remove $< and run again"; exit 1; }
