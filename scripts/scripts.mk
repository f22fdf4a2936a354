.PHONY: scan-shift xcheck

# scan shift through every chain of a gate-level netlist or database, the routed netlist unless NETLIST is given
scan-shift:
	scripts/scan_shift.sh $(or $(NETLIST),build/flow/results/6_final.v)

# no output unknown after reset, on the RTL or, with NETLIST, on a gate-level netlist or database
xcheck:
	scripts/xcheck.sh $(NETLIST)
