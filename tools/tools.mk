# Tool commands for the top-level Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
PYTHON ?= python3
TCLSH ?= tclsh
export FLOW_HOME ?= /opt/orfs/flow

# Liberty of the slow corner, as tools/tech.tcl lists it
LIBERTY_SS := $(shell echo 'source tools/tech.tcl; puts [concat [tech_liberty SS] [list $$tech_liberty_macro]]' | $(TCLSH))

# synthesis
$(NETLIST): tools/synth.tcl tools/tech.tcl $(SDC_FUNC) $(RTL)
	mkdir -p $(SYN_DIR)
	$(GATESYN) tools/synth.tcl $(SYN_DIR) 2> $(SYN_DIR)/$(DESIGN).log || (tail -n 20 $(SYN_DIR)/$(DESIGN).log; exit 1)
	grep -h "FLOW-04[0-6]\|PROOF-001" $(SYN_DIR)/$(DESIGN).log
	$(PYTHON) tools/cell_mix.py $@ > $(SYN_DIR)/$(DESIGN).mix.txt || (cat $(SYN_DIR)/$(DESIGN).mix.txt; exit 1)
	cat $(SYN_DIR)/$(DESIGN).mix.txt

# one module alone, for its size: make units
$(SYN_DIR)/units/%.v: tools/synth.tcl tools/tech.tcl $(RTL)
	mkdir -p $(SYN_DIR)/units/$*
	$(GATESYN) tools/synth.tcl $(SYN_DIR)/units/$* $(UNIT_$*) 2> $(SYN_DIR)/units/$*.log \
	    || (tail -n 20 $(SYN_DIR)/units/$*.log; exit 1)
	cp $(SYN_DIR)/units/$*/$(word 1,$(UNIT_$*)).v $@
	grep -h "FLOW-040" $(SYN_DIR)/units/$*.log
	$(PYTHON) tools/cell_mix.py $@ > $(SYN_DIR)/units/$*.mix.txt

# simulation: every run of the bench at one grade, with its clk period last
# A run passes when the simulator exits 0 and its last line is BENCH PASS.
BENCH_TOP = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

$(SIM_DIR)/%/pass: tb/bench.f $(LEVEL_JSON) $(RTL) $(wildcard tb/*.sv tb/*.v)
	mkdir -p $(@D)
	rm -f $@
	$(PYTHON) -c 'import json, sys; [print(run) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' \
	    $(LEVEL_JSON_$*) > $(@D)/runs.txt
	test -s $(@D)/runs.txt
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',_'); \
	    $(POPPY) sim -f tb/bench.f --top $(BENCH_TOP) $$plusargs +period_ns=$(PERIOD_NS_$*) \
	        < /dev/null > $(@D)/$$name.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(@D)/$$name.log)" = "BENCH PASS" ]; then \
	        echo "pass $* $$plusargs"; \
	    else \
	        echo "FAIL $* $$plusargs (exit $$status, $(@D)/$$name.log)"; exit 1; \
	    fi; \
	done < $(@D)/runs.txt
	touch $@

# the bench with the horizontal filter at 4 taps, at 900 MHz, every time it is
# asked for: the bench's design instance takes H_TAPS from the macro
# JIMMA_SCL_H_TAPS, which the sign-off runs never define
TAPS4_RUNS := +test=cut_rows

.PHONY: $(SIM_DIR)/taps4/pass
$(SIM_DIR)/taps4/pass:
	mkdir -p $(@D)
	rm -f $@
	for plusargs in $(TAPS4_RUNS); do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',_'); \
	    $(POPPY) sim -f tb/bench.f +define+JIMMA_SCL_H_TAPS=4 --top $(BENCH_TOP) $$plusargs \
	        +period_ns=$(PERIOD_NS_$(DESIGN)) < /dev/null > $(@D)/$$name.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(@D)/$$name.log)" = "BENCH PASS" ]; then \
	        echo "pass taps4 $$plusargs"; \
	    else \
	        grep -h "ERROR\|BENCH FAIL" $(@D)/$$name.log | sort | uniq -c | head -n 5; \
	        echo "FAIL taps4 $$plusargs (exit $$status, $(@D)/$$name.log)"; exit 1; \
	    fi; \
	done
	touch $@

# a sweep of random configurations that are not valid at H_TAPS 4 to 8, with
# renditions disabled and enabled, outside CI: make sweep-sim
# SWEEP_SEEDS seeds of each kind at each H_TAPS; every run must pass
# tools/sweep_run.sh.
SWEEP_DIR := $(BUILD)/sweep
SWEEP_SEEDS ?= 13

.PHONY: sweep-sim
sweep-sim:
	rm -rf $(SWEEP_DIR)
	mkdir -p $(SWEEP_DIR)
	$(PYTHON) tests/taps4/sweep_cases.py $(SWEEP_DIR) 0 $$(($(SWEEP_SEEDS) - 1)) > $(SWEEP_DIR)/cases.log
	$(PYTHON) tests/taps4/sweep_cases.py $(SWEEP_DIR) 0 $$(($(SWEEP_SEEDS) - 1)) --enabled >> $(SWEEP_DIR)/cases.log
	xargs -P $(THREADS) -L 1 tools/sweep_run.sh $(SWEEP_DIR) < $(SWEEP_DIR)/runs.txt | sort -k 2 > $(SWEEP_DIR)/summary.txt
	cat $(SWEEP_DIR)/summary.txt
	echo "$$(grep -c '^ok ' $(SWEEP_DIR)/summary.txt) of $$(wc -l < $(SWEEP_DIR)/runs.txt) runs passed"
	test "$$(grep -c '^ok ' $(SWEEP_DIR)/summary.txt)" -eq "$$(wc -l < $(SWEEP_DIR)/runs.txt)"

# one 3840 x 2160 frame in Verilator, outside CI: make long-sim
# The case is too large for the repository, so it is made in the build folder.
VERILATOR ?= verilator
LONG_CASE := $(LONG_DIR)/frame2160.plan.hex
LONG_BENCH := $(LONG_DIR)/obj/long_bench

$(LONG_CASE): tests/cases/make_cases.py $(wildcard model/*.py)
	$(PYTHON) tests/cases/make_cases.py --long $(LONG_DIR) frame2160

$(LONG_BENCH): tb/bench.f $(RTL) $(wildcard tb/*.sv tb/*.v)
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing -O3 -j 4 --top-module $(BENCH_TOP) --Mdir $(@D) -o $(@F) \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	    -f tb/bench.f > $(LONG_DIR)/build.log 2>&1 || (tail -n 20 $(LONG_DIR)/build.log; exit 1)

$(LONG_DIR)/%/pass: $(LONG_CASE) $(LONG_BENCH)
	mkdir -p $(@D)
	rm -f $@
	/usr/bin/time -f "run time %e s" -o $(@D)/frame2160.time \
	    $(LONG_BENCH) +test=frame2160 +cases=$(LONG_DIR) +src_period_ns=$(SOURCE_PERIOD_NS) \
	    +period_ns=$(PERIOD_NS_$*) +verilator+quiet < /dev/null > $(@D)/frame2160.log 2>&1; \
	status=$$?; \
	echo "frame2160 at $*: clk $(PERIOD_NS_$*) ns, src_clk $(SOURCE_PERIOD_NS) ns"; \
	grep -h "^FIGURE\|^BENCH" $(@D)/frame2160.log; cat $(@D)/frame2160.time; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(@D)/frame2160.log)" != "BENCH PASS" ]; then \
	    echo "FAIL: frame2160 at $* (exit $$status, $(@D)/frame2160.log)"; exit 1; \
	fi
	touch $@

# equivalence
# The reference is the RTL without scan_out, which only the layout drives.
# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so it runs in the real build folder, and every path in the job is below it.
$(EQ_DIR)/reference.v: $(RTL) tools/tech.tcl
	mkdir -p $(@D)
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(LIBERTY_SS)) --findings $@.findings \
	    --remove-port scan_out -o $@ $(RTL) 2> $(EQ_DIR)/reference.log

$(EQ_DIR)/%/pass: $(EQ_DIR)/reference.v tools/eqcheck.yaml tools/drop_ports.py
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PYTHON) tools/drop_ports.py $(EQ_NETLIST_$*) $(@D)/netlist.v $(DESIGN) scan_out
	here=$(patsubst $(BUILD)/%,%,$(@D)); \
	liberty=$$(printf "'%s', " $(LIBERTY_SS)); \
	golden_x=free; \
	grep "^\(x\|undriven\|full_case\|parallel_case\) " $(EQ_DIR)/reference.v.findings && golden_x=dont_care; \
	echo "golden_x: $$golden_x"; \
	sed -e "s|@NAME@|$*|" -e "s|@DESIGN@|$(DESIGN)|" -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@REFERENCE@|$(patsubst $(BUILD)/%,%,$(EQ_DIR))/reference.v|g" \
	    -e "s|@NETLIST@|$$here/netlist.v|" -e "s|@FOLDER@|$$here|g" \
	    -e "s|@LIBERTY@|$${liberty%, }|" -e "s|@HINTS@|$(patsubst $(BUILD)/%,%,$(SYN_DIR))/stages|" \
	    tools/eqcheck.yaml > $(@D)/job.yaml; \
	cd $$(realpath $(BUILD)) && $(EQCHECK) --config $$here/job.yaml > $$here/eqcheck.out 2>&1; \
	status=$$?; grep -h "Verdict" $$here/eqcheck.out; exit $$status
	touch $@

# layout: each stage is a script of the router's Tcl shell
$(PNR_DIR)/%.odb: flow/%.tcl
	mkdir -p $(PNR_DIR)
	$(LAYPNR) -exit -no_init -threads $(THREADS) -log $(PNR_DIR)/$*.log flow/$*.tcl
	test -f $@

# scan shift simulation of the placed or final netlist, or NETLIST=FILE
# The spare flops stand in no chain, so the chains must hold every other scan
# flop of the netlist.
# The kit models RVT cells only, so the LVT cells are simulated by a renamed
# copy of the same models in the build folder. NETLIST can name any netlist,
# so the run is never taken as up to date.
SCAN_NETLIST := $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(firstword $(wildcard $(PNR_DIR)/final.v) $(PNR_DIR)/place.v))
SCAN_SOURCE_CHAINS ?= 1
CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
.PHONY: $(SIM_DIR)/scan/pass

$(SIM_DIR)/scan/cells_lvt.v: $(CELL_MODELS)
	mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^ > $@

$(SIM_DIR)/scan/pass: $(SIM_DIR)/scan/cells_lvt.v tests/scan/scan_shift.f tests/scan/scan_shift_tb.sv tb/fakeram_256x128.sv
	rm -f $@
	test -f $(SCAN_NETLIST) || (echo "FAIL: no netlist $(SCAN_NETLIST)"; exit 1)
	chains=$$(sed -n 's/^ *input *\[\([0-9]*\):0\] *scan_in *;.*/\1/p' $(SCAN_NETLIST)); \
	test -n "$$chains" || (echo "FAIL: no scan_in bus in $(SCAN_NETLIST)"; exit 1); \
	flops=$$(grep '^ *SDFH' $(SCAN_NETLIST) | grep -cv '^ *[A-Za-z0-9_]* *spare_'); \
	spares=$$(grep '^ *SDFH' $(SCAN_NETLIST) | grep -c '^ *[A-Za-z0-9_]* *spare_'); \
	echo "scan shift of $(SCAN_NETLIST), $$((chains + 1)) chains, $$flops scan flops and $$spares spare flops, which no chain holds"; \
	$(POPPY) sim -nospecify -f tests/scan/scan_shift.f -v $(SIM_DIR)/scan/cells_lvt.v $(SCAN_NETLIST) \
	    --top scan_shift_tb +define+SCAN_CHAINS=$$((chains + 1)) +define+SOURCE_CHAINS=$(SCAN_SOURCE_CHAINS) \
	    +define+SCAN_FLOPS=$$flops \
	    < /dev/null > $(SIM_DIR)/scan/scan.log 2>&1; \
	status=$$?; \
	grep -h "^chain\|^ERROR\|chains\|^SCAN" $(SIM_DIR)/scan/scan.log; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(SIM_DIR)/scan/scan.log)" != "SCAN PASS" ]; then \
	    echo "FAIL: scan shift (exit $$status, $(SIM_DIR)/scan/scan.log)"; exit 1; \
	fi
	touch $@

# four-state reset simulation of the RTL, with both resets and with each alone
# A lone reset leaves the other domain at its unknown start, so the design's
# own assertions are off in those two runs.
RESET_RUNS := both core source
RESET_LONE_OPTIONS := --no-assert

$(SIM_DIR)/reset/pass: tb/bench.f $(RTL) tb/fakeram_256x128.sv tests/reset/reset_x_tb.sv
	mkdir -p $(@D)
	rm -f $@
	for run in $(RESET_RUNS); do \
	    options=; \
	    [ $$run = both ] || options="$(RESET_LONE_OPTIONS)"; \
	    $(POPPY) sim -f tb/bench.f tests/reset/reset_x_tb.sv --top reset_x_tb +reset=$$run $$options \
	        < /dev/null > $(@D)/$$run.log 2>&1; \
	    status=$$?; \
	    grep -h "^reset " $(@D)/$$run.log; \
	    if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(@D)/$$run.log)" != "RESET PASS" ]; then \
	        echo "FAIL: reset $$run (exit $$status, $(@D)/$$run.log)"; exit 1; \
	    fi; \
	done
	touch $@

# port timing of the final layout and of its timing model, a session each
# A view named shift_CORNER is timed in shift mode, any other (a bare corner)
# in functional mode.
port_mode = $(if $(filter shift_%,$1),shift,func)
port_sdc = $(if $(filter shift_%,$1),$(SDC_SHIFT),$(SDC_FUNC))
port_corner = $(lastword $(subst _, ,$1))

$(BUILD)/handoff/timing/flat_%.csv: scripts/port_timing.tcl $(SDC_FUNC) $(SDC_SHIFT) $(PNR_DIR)/final.odb
	mkdir -p $(@D)
	PORT_VIEW=flat PORT_MODE=$(call port_mode,$*) PORT_SDC=$(call port_sdc,$*) PORT_CORNER=$(call port_corner,$*) \
	    PORT_OUTPUT=$@ \
	    $(LAYPNR) -exit -no_init -threads $(THREADS) -log $(@:.csv=.log) scripts/port_timing.tcl > /dev/null \
	    || (tail -n 20 $(@:.csv=.log); exit 1)
	test -f $@

$(BUILD)/handoff/timing/model_%.csv: scripts/port_timing.tcl $(SDC_FUNC) $(SDC_SHIFT) $(PNR_DIR)/final.odb $(BUILD)/handoff/$(DESIGN)_%.lib
	mkdir -p $(@D)
	PORT_VIEW=model PORT_MODE=$(call port_mode,$*) PORT_SDC=$(call port_sdc,$*) PORT_CORNER=$(call port_corner,$*) \
	    PORT_LIBERTY=$(BUILD)/handoff/$(DESIGN)_$*.lib PORT_OUTPUT=$@ \
	    $(LAYPNR) -exit -no_init -threads $(THREADS) -log $(@:.csv=.log) scripts/port_timing.tcl > /dev/null \
	    || (tail -n 20 $(@:.csv=.log); exit 1)
	test -f $@

# each mode's constraints as resolved on the final layout, a session each
$(BUILD)/handoff/constraints/%_resolved.sdc: scripts/resolve_sdc.tcl constraints/%.sdc $(PNR_DIR)/final.odb
	mkdir -p $(@D)
	RESOLVE_MODE=$* RESOLVE_SDC=constraints/$*.sdc RESOLVE_OUTPUT=$@ \
	    $(LAYPNR) -exit -no_init -threads $(THREADS) -log $(@:.sdc=.log) scripts/resolve_sdc.tcl > /dev/null \
	    || (tail -n 20 $(@:.sdc=.log); exit 1)
	test -f $@

# unplaced DEF of the synthesized netlist in place of the final layout, for
# the project faults that need no layout
.PHONY: netlist-def
netlist-def: $(NETLIST)
	$(LAYPNR) -exit -no_init -threads $(THREADS) tests/faults/netlist_def.tcl

# review of the placement before routing: the router's global-route
# congestion and the ten worst setup paths at SS, the units picture with the
# planned areas, and the congestion map
REVIEW_DIR := $(BUILD)/review
.PHONY: place-review
place-review: $(PNR_DIR)/place.odb scripts/placement_review.tcl
	rm -rf $(REVIEW_DIR)
	mkdir -p $(REVIEW_DIR)
	RESULTS_DIR=$(PNR_DIR) REVIEW_DIR=$(REVIEW_DIR) \
	    $(LAYPNR) -exit -no_init -threads $(THREADS) -log $(REVIEW_DIR)/review.log scripts/placement_review.tcl > /dev/null \
	    || (tail -n 20 $(REVIEW_DIR)/review.log; exit 1)
	grep -E '^review:|^worst slack|^tns' $(REVIEW_DIR)/review.log
	$(PYTHON) scripts/path_table.py setup $(REVIEW_DIR)/setup_SS.json 10 | tee $(REVIEW_DIR)/setup_SS.md
	$(PYTHON) scripts/layout_maps.py units $(REVIEW_DIR)/place.def $(REVIEW_DIR)/units_place.png $(PNR_DIR)/unit_areas.txt
	PICTURE_DEF=$(REVIEW_DIR)/place.def PICTURE_GRID=$(REVIEW_DIR)/congestion_grid.txt \
	    openroad -exit -no_init -threads $(THREADS) scripts/congestion_grid.tcl > $(REVIEW_DIR)/congestion_grid.log 2>&1 \
	    || (tail -n 20 $(REVIEW_DIR)/congestion_grid.log; exit 1)
	$(PYTHON) scripts/layout_maps.py congestion $(REVIEW_DIR)/place.def $(REVIEW_DIR)/congestion_grid.txt \
	    $(REVIEW_DIR)/congestion.rpt $(REVIEW_DIR)/congestion_place.png

# count and dont_touch status of the spare cells in each saved stage
.PHONY: spare-status
spare-status: $(PNR_DIR)/final.odb
	for stage in place cts route eco final; do \
	    SPARE_STAGE=$$stage $(LAYPNR) -exit -no_init scripts/spare_status.tcl > $(PNR_DIR)/spare_status_$$stage.log 2>&1; \
	    grep '^spares:' $(PNR_DIR)/spare_status_$$stage.log || { tail -n 5 $(PNR_DIR)/spare_status_$$stage.log; exit 1; }; \
	done
