# ECO 1 layout: the patch on release 1.2's final database, then release
# 1.2's own final stage for refill checks, GDS and views

$(ECO_PNR)/eco.odb: eco/eco1/layout.tcl $(PNR_DIR)/final.odb
	mkdir -p $(ECO_PNR)
	ECO_START=$(PNR_DIR) RESULTS_DIR=$(ECO_PNR) \
	    $(LAYPNR) -exit -no_init -threads $(THREADS) -log $(ECO_PNR)/eco.log eco/eco1/layout.tcl
	test -f $@

$(ECO_PNR)/final.odb: $(ECO_PNR)/eco.odb flow/final.tcl $(FLOW_VIEWS)
	RESULTS_DIR=$(ECO_PNR) $(LAYPNR) -exit -no_init -threads $(THREADS) -log $(ECO_PNR)/final.log flow/final.tcl
	test -f $@

# unplaced DEF of the copy's synthesized netlist in place of the ECO layout,
# for the crossing fault
eco1-netlist-def: $(ECO_DIR)/syn/$(DESIGN).v
	$(LAYPNR) -exit -no_init -threads $(THREADS) eco/eco1/netlist_def.tcl

# ECO hand-off: port timing of the layout and of its models, and the
# resolved constraints
$(ECO_HANDOFF)/timing/flat_%.csv: scripts/port_timing.tcl $(SDC_FUNC) $(SDC_SHIFT) $(ECO_PNR)/final.odb
	mkdir -p $(@D)
	RESULTS_DIR=$(ECO_PNR) PORT_VIEW=flat PORT_MODE=$(call port_mode,$*) PORT_SDC=$(call port_sdc,$*) \
	    PORT_CORNER=$(call port_corner,$*) PORT_OUTPUT=$@ \
	    $(LAYPNR) -exit -no_init -threads $(THREADS) -log $(@:.csv=.log) scripts/port_timing.tcl > /dev/null \
	    || (tail -n 20 $(@:.csv=.log); exit 1)
	test -f $@

$(ECO_HANDOFF)/timing/model_%.csv: scripts/port_timing.tcl $(SDC_FUNC) $(SDC_SHIFT) $(ECO_PNR)/final.odb $(ECO_HANDOFF)/$(DESIGN)_%.lib
	mkdir -p $(@D)
	RESULTS_DIR=$(ECO_PNR) PORT_VIEW=model PORT_MODE=$(call port_mode,$*) PORT_SDC=$(call port_sdc,$*) \
	    PORT_CORNER=$(call port_corner,$*) PORT_LIBERTY=$(ECO_HANDOFF)/$(DESIGN)_$*.lib PORT_OUTPUT=$@ \
	    $(LAYPNR) -exit -no_init -threads $(THREADS) -log $(@:.csv=.log) scripts/port_timing.tcl > /dev/null \
	    || (tail -n 20 $(@:.csv=.log); exit 1)
	test -f $@

$(ECO_HANDOFF)/constraints/%_resolved.sdc: scripts/resolve_sdc.tcl constraints/%.sdc $(ECO_PNR)/final.odb
	mkdir -p $(@D)
	RESULTS_DIR=$(ECO_PNR) RESOLVE_MODE=$* RESOLVE_SDC=constraints/$*.sdc RESOLVE_OUTPUT=$@ \
	    $(LAYPNR) -exit -no_init -threads $(THREADS) -log $(@:.sdc=.log) scripts/resolve_sdc.tcl > /dev/null \
	    || (tail -n 20 $(@:.sdc=.log); exit 1)
	test -f $@
