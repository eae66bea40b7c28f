# ECO 1: synthesis and equivalence of the patched copy

ECO_SYN_DIR := $(ECO_DIR)/syn
ECO_EQ_DIR := $(ECO_DIR)/eq
ECO_NETLIST := $(ECO_SYN_DIR)/$(DESIGN).v
ECO_FINAL := $(ECO_PNR)/final.v
.PHONY: eco1-synth eco1-equiv-synth eco1-equiv-final eco1-equiv-frozen

# synthesis of the copy
# The copied script finds the root from its own path, so it reads the copy's
# RTL, and it writes its stages for eqcheck beside the netlist.
eco1-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SRC)/copied $(SDC_FUNC)
	mkdir -p $(ECO_SYN_DIR)
	$(GATESYN) $(ECO_SRC)/tools/synth.tcl $(ECO_SYN_DIR) 2> $(ECO_SYN_DIR)/$(DESIGN).log \
	    || (tail -n 20 $(ECO_SYN_DIR)/$(DESIGN).log; exit 1)
	grep -h "FLOW-04[0-6]\|PROOF-001" $(ECO_SYN_DIR)/$(DESIGN).log
	$(PYTHON) tools/cell_mix.py $@ > $(ECO_SYN_DIR)/$(DESIGN).mix.txt || (cat $(ECO_SYN_DIR)/$(DESIGN).mix.txt; exit 1)
	cat $(ECO_SYN_DIR)/$(DESIGN).mix.txt

# patched reference
$(ECO_EQ_DIR)/reference.v: $(ECO_SRC)/copied
	mkdir -p $(@D)
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(LIBERTY_SS)) --findings $@.findings \
	    --remove-port scan_out -o $@ $(ECO_RTL) 2> $(ECO_EQ_DIR)/reference.log

# the synthesized and the layout netlist against the patched RTL, which must
# be equal
ECO_EQ_NETLIST_synth := $(ECO_NETLIST)
ECO_EQ_NETLIST_final := $(ECO_FINAL)
ECO_EQ_REFERENCE_synth := $(ECO_EQ_DIR)/reference.v
ECO_EQ_REFERENCE_final := $(ECO_EQ_DIR)/reference.v

eco1-equiv-synth: $(ECO_EQ_DIR)/synth/pass
eco1-equiv-final: $(ECO_EQ_DIR)/final/pass

# Every job is guided by the stages of the copy's synthesis, the layout
# netlist's too. eqcheck takes one set of stages of the same names, so
# release 1.2's are not added.
$(ECO_EQ_DIR)/synth/pass $(ECO_EQ_DIR)/final/pass: $(ECO_NETLIST) $(ECO_EQ_DIR)/reference.v
$(ECO_EQ_DIR)/final/pass: $(ECO_PNR)/final.odb

# one job, written as the base level's
# eqcheck runs in the real build folder, in a subshell so that the verdict
# is read from the project folder.
$(ECO_EQ_DIR)/synth/pass $(ECO_EQ_DIR)/final/pass: $(ECO_EQ_DIR)/%/pass: tools/eqcheck.yaml tools/drop_ports.py
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PYTHON) tools/drop_ports.py $(ECO_EQ_NETLIST_$*) $(@D)/netlist.v $(DESIGN) scan_out
	here=$(patsubst $(BUILD)/%,%,$(@D)); \
	liberty=$$(printf "'%s', " $(LIBERTY_SS)); \
	golden_x=free; \
	grep "^\(x\|undriven\|full_case\|parallel_case\) " $(ECO_EQ_REFERENCE_$*).findings && golden_x=dont_care; \
	echo "golden_x: $$golden_x"; \
	sed -e "s|@NAME@|ECO 1 $*|" -e "s|@DESIGN@|$(DESIGN)|" -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@REFERENCE@|$(patsubst $(BUILD)/%,%,$(ECO_EQ_REFERENCE_$*))|g" \
	    -e "s|@NETLIST@|$$here/netlist.v|" -e "s|@FOLDER@|$$here|g" \
	    -e "s|@LIBERTY@|$${liberty%, }|" -e "s|@HINTS@|$(patsubst $(BUILD)/%,%,$(ECO_SYN_DIR))/stages|" \
	    tools/eqcheck.yaml > $(@D)/job.yaml; \
	(cd $$(realpath $(BUILD)) && $(EQCHECK) --config $$here/job.yaml > $$here/eqcheck.out 2>&1); \
	status=$$?; grep -h "Verdict" $(@D)/eqcheck.out; \
	echo "eqcheck exit $$status"; \
	exit $$status
	touch $@

# the layout netlist against release 1.2's, register by register
# Against release 1.2's RTL, with registers free, eqcheck gave no answer
# (exit 2 after 15 minutes, run 22), and the RTL's registers don't pair one
# to one with the netlists', whose flops store the complement and some of
# which synthesis re-encodes. Release 1.2's final netlist pairs with the
# ECO's by name, and equiv-final proves it equal to release 1.2's RTL, so
# together the two show where the ECO departs from that RTL: at exactly
# result[2:0] of each stage's vertical filter, every other point proven
# equal (tools/eco1_points.py).
eco1-equiv-frozen: $(ECO_EQ_DIR)/frozen/pass

$(ECO_EQ_DIR)/frozen/pass: $(EQ_DIR)/final/pass $(PNR_DIR)/final.odb $(ECO_PNR)/final.odb \
    tools/eco1_paired.yaml tools/drop_ports.py tools/eco1_points.py $(ECO_EQ_DIR)/reference.v
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PYTHON) tools/drop_ports.py $(PNR_DIR)/final.v $(@D)/golden.v $(DESIGN) scan_out
	$(PYTHON) tools/drop_ports.py $(ECO_FINAL) $(@D)/netlist.v $(DESIGN) scan_out
	here=$(patsubst $(BUILD)/%,%,$(@D)); \
	liberty=$$(printf "'%s', " $(LIBERTY_SS)); \
	sed -e "s|@DESIGN@|$(DESIGN)|" -e "s|@GOLDEN@|$$here/golden.v|" -e "s|@NETLIST@|$$here/netlist.v|" \
	    -e "s|@BOXES@|$(patsubst $(BUILD)/%,%,$(ECO_EQ_DIR))/reference.v.boxes|" \
	    -e "s|@FOLDER@|$$here|g" -e "s|@LIBERTY@|$${liberty%, }|" \
	    tools/eco1_paired.yaml > $(@D)/job.yaml; \
	(cd $$(realpath $(BUILD)) && $(EQCHECK) --config $$here/job.yaml > $$here/eqcheck.out 2>&1); \
	status=$$?; grep -h "Verdict\|Found difference" $(@D)/eqcheck.out; \
	echo "eqcheck exit $$status"; \
	$(PYTHON) tools/eco1_points.py $(@D) --status $$status
	touch $@
