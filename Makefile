# jimma_scl: synthesis, simulation, equivalence, layout and sign-off
# The tools' own commands are in tools/tools.mk.

DESIGN := jimma_scl
BUILD := build
SYN_DIR := $(BUILD)/syn
SIM_DIR := $(BUILD)/sim
LONG_DIR := $(BUILD)/long
EQ_DIR := $(BUILD)/eq
PNR_DIR := $(BUILD)/pnr

RTL := $(sort $(wildcard rtl/*.sv))
# The layout is built once, with the 1 GHz grade's constraints; each grade is
# signed off with its own (constraints/func.sdc at 900 MHz).
SDC_FUNC := constraints/func_1ghz.sdc
SDC_FUNC_900 := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
NETLIST := $(SYN_DIR)/$(DESIGN).v
# the two speed grades of the one layout, each a sign-off level of its own
LEVELS := $(DESIGN) $(DESIGN)_1ghz
LEVEL_JSON_$(DESIGN) := design.json
LEVEL_JSON_$(DESIGN)_1ghz := design_1ghz.json
LEVEL_JSON := $(foreach level,$(LEVELS),$(LEVEL_JSON_$(level)))
PERIOD_NS_$(DESIGN) := 1.111
PERIOD_NS_$(DESIGN)_1ghz := 1.0
SOURCE_PERIOD_NS := 2.222
THREADS ?= 4
# checks that one sign-off run makes side by side; CI runs alone on its machine
# and gives them 8
SIGNOFF_JOBS ?= $(THREADS)

# What the layout scripts read
export SYNTH_NETLIST := $(NETLIST)
export RESULTS_DIR := $(PNR_DIR)
export SDC_FUNC SDC_SHIFT

.PHONY: all synth units sim taps4-sim scan-sim reset-sim long-sim equiv equiv-place equiv-final equiv-release FORCE
.PHONY: floorplan place cts route eco final early signoff clean ci ci-function ci-function-1ghz ci-scan check-place check-final pictures
all: final

.DELETE_ON_ERROR:

include tools/tools.mk

# synthesis
synth: $(NETLIST)

# Each unit alone, for its cell count against the plan's estimate
UNITS := stage1 stage2 stage3 ingress rate
UNIT_stage1 := scl_stage STAGE=0 MACROS=5 MAX_WIDTH=2560
UNIT_stage2 := scl_stage STAGE=1 MACROS=4 MAX_WIDTH=1920
UNIT_stage3 := scl_stage STAGE=2 MACROS=3 MAX_WIDTH=1280
UNIT_ingress := scl_ingress
UNIT_rate := scl_rate
units: $(foreach unit,$(UNITS),$(SYN_DIR)/units/$(unit).v)

# simulation of every bench run, and of the bench at 4 horizontal taps
sim: $(LEVELS:%=$(SIM_DIR)/%/pass) taps4-sim
taps4-sim: $(SIM_DIR)/taps4/pass
scan-sim: $(SIM_DIR)/scan/pass
reset-sim: $(SIM_DIR)/reset/pass
long-sim: $(LEVELS:%=$(LONG_DIR)/%/pass)

# equivalence with the RTL: synthesized, placed and final netlists
EQ_NETLIST_synth := $(NETLIST)
EQ_NETLIST_place := $(PNR_DIR)/place.v
EQ_NETLIST_final := $(PNR_DIR)/final.v
$(EQ_DIR)/synth/pass: $(NETLIST)
$(EQ_DIR)/place/pass: $(PNR_DIR)/place.odb
$(EQ_DIR)/final/pass: $(PNR_DIR)/final.odb
# the RTL against a final netlist built from other sources, such as a
# release's: make equiv-release RELEASE_NETLIST=FILE
EQ_NETLIST_release = $(RELEASE_NETLIST)
$(EQ_DIR)/release/pass: FORCE
FORCE:
equiv: $(EQ_DIR)/synth/pass
equiv-place: $(EQ_DIR)/place/pass
equiv-release: $(EQ_DIR)/release/pass
equiv-final: $(EQ_DIR)/final/pass

# layout stages, flow/STAGE.tcl each
# A stage reads the database of the one before from RESULTS_DIR and saves its
# own there as STAGE.odb, so make restarts from the first stage whose script
# or input changed. A change to a shared script in flow/ starts again from
# the floorplan. Scripts that only report on a layout stay in scripts/, so
# that an edit to them restarts nothing. place and final also write their
# netlist (place.v, final.v) for the equivalence check. eco repairs hold on
# the extracted wires of the routed layout. final also writes
# the GDS, the LEF abstract, SPEF for each corner and Liberty for each corner
# and mode, each model in a session of flow/views.tcl.
STAGES := floorplan place cts route eco final
FLOW_VIEWS := flow/views.tcl
FLOW_HELPERS := $(filter-out $(STAGES:%=flow/%.tcl) $(FLOW_VIEWS),$(wildcard flow/*.tcl))
$(PNR_DIR)/floorplan.odb: $(NETLIST) $(SDC_FUNC) $(SDC_SHIFT) tools/tech.tcl $(FLOW_HELPERS) flow/pins.csv
$(PNR_DIR)/place.odb: $(PNR_DIR)/floorplan.odb
$(PNR_DIR)/cts.odb: $(PNR_DIR)/place.odb
$(PNR_DIR)/route.odb: $(PNR_DIR)/cts.odb
$(PNR_DIR)/eco.odb: $(PNR_DIR)/route.odb
$(PNR_DIR)/final.odb: $(PNR_DIR)/eco.odb $(FLOW_VIEWS)

floorplan: $(PNR_DIR)/floorplan.odb
place: $(PNR_DIR)/place.odb
cts: $(PNR_DIR)/cts.odb
route: $(PNR_DIR)/route.odb
eco: $(PNR_DIR)/eco.odb
final: $(PNR_DIR)/final.odb

# pictures of the placed and the routed layout for the README, the final
# cells by unit with the planned unit areas, and the global-route congestion
# of the final placement
# OpenROAD can't read the router's database, so it routes the final DEF
# again for the congestion map, and the router's own report marks its edges.
PICTURE_DIR := $(BUILD)/pictures

pictures: $(PNR_DIR)/place.odb $(PNR_DIR)/final.odb
	PICTURE_STAGE=place QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl > $(PNR_DIR)/picture_place.log 2>&1
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl > $(PNR_DIR)/picture_final.log 2>&1
	mkdir -p $(PICTURE_DIR)
	$(PYTHON) scripts/layout_maps.py units $(PNR_DIR)/final.def runs/jimma_scl_units.png $(PNR_DIR)/unit_areas.txt
	PICTURE_DEF=$(PNR_DIR)/final.def PICTURE_GRID=$(PICTURE_DIR)/congestion_grid.txt \
	    openroad -exit -no_init -threads $(THREADS) scripts/congestion_grid.tcl > $(PICTURE_DIR)/congestion_grid.log 2>&1 \
	    || (tail -n 20 $(PICTURE_DIR)/congestion_grid.log; exit 1)
	$(PYTHON) scripts/layout_maps.py congestion $(PNR_DIR)/final.def $(PICTURE_DIR)/congestion_grid.txt \
	    $(PNR_DIR)/congestion_repair.rpt runs/jimma_scl_congestion.png

# the project's own checks on the placed and the final layout
# The floorplan check also reads the committed abstract against the floorplan's
# reserved stripes. The spare check holds the spare clusters' grid, reach,
# ties and open outputs.
ABSTRACT := views/$(DESIGN).lef
CHECK_VT_FILES = $(NETLIST) $(PNR_DIR)/place.def $(wildcard $(PNR_DIR)/final.def)
check-place: $(PNR_DIR)/place.odb
	$(PYTHON) scripts/check_vt.py $(CHECK_VT_FILES)
	$(PYTHON) scripts/check_floorplan.py $(PNR_DIR)/floorplan.def $(PNR_DIR)/place.def --abstract $(ABSTRACT)
	$(PYTHON) scripts/check_spares.py $(PNR_DIR)/place.def

check-final: $(PNR_DIR)/final.odb
	$(PYTHON) scripts/check_vt.py $(NETLIST) $(PNR_DIR)/place.def $(PNR_DIR)/final.def
	$(PYTHON) scripts/check_floorplan.py $(PNR_DIR)/floorplan.def $(PNR_DIR)/final.def --abstract $(ABSTRACT)
	$(PYTHON) scripts/check_spares.py $(PNR_DIR)/final.def

# sign-off
# Both grades side by side, each with half the jobs, since each run spends
# most of its time in one timer session.
early: $(PNR_DIR)/place.odb
	mkdir -p $(BUILD)/signoff
	jobs=$$(( $(SIGNOFF_JOBS) / 2 > 1 ? $(SIGNOFF_JOBS) / 2 : 1 )); pids=""; \
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml --early $(PNR_DIR)/place.def -j $$jobs \
	        --out $(BUILD)/signoff/early_$$level > $(BUILD)/signoff/early_$$level.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for level in $(LEVELS); do cat $(BUILD)/signoff/early_$$level.log; done; \
	test $$failed -eq 0

# Continuous integration: function and bench with coverage and mutants at
# 900 MHz, design and bench at 1 GHz, the bench at 4 horizontal taps, the
# flow through placement, equivalence of the placed netlist, the early
# sign-off check at both grades, and the floorplan, threshold-voltage, scan
# and reset checks.
# Every step runs and prints its time, and the last line counts the steps that
# passed and failed.
CI_STEPS := ci-function ci-function-1ghz taps4-sim place equiv-place early check-place ci-scan reset-sim
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "FAILED: $$step"; \
	    fi; \
	    echo "== $$step took $$(($$(date +%s) - start)) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci

ci-function-1ghz:
	signoff run signoff/$(DESIGN)_1ghz.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_1ghz

ci-scan:
	$(MAKE) scan-sim SCAN_NETLIST=$(PNR_DIR)/place.v

# The whole sign-off run of each grade, then the project's own checks of what
# it does not measure: the bench at 4 taps, Vt, floorplan and spares, scan
# shift through every chain, the four-state reset check and the final
# netlist's equivalence. Both grades run even if the first fails.
# SIGNOFF_ARGS (--record, --release) go to the sign-off runs
signoff: $(NETLIST) $(PNR_DIR)/final.odb
	failed=""; \
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml $(SIGNOFF_ARGS) || failed="$$failed $$level"; \
	done; \
	test -z "$$failed" || { echo "sign-off failed at:$$failed"; exit 1; }
	$(MAKE) taps4-sim
	$(MAKE) check-final
	$(MAKE) scan-sim SCAN_NETLIST=$(PNR_DIR)/final.v
	$(MAKE) reset-sim
	$(MAKE) equiv-final

clean:
	rm -rf $(SYN_DIR) $(SIM_DIR) $(EQ_DIR) $(PNR_DIR)

# hand-off
# views writes the LEF abstract, the Liberty models and the pin table of the
# final layout, each under a first line that names the target, as views/ keeps
# them. The router's own first line is dropped. The abstract takes the
# router's pins over merged obstructions on the routing layers, with the
# reserved M7 stripes open (scripts/abstract_lef.py). The models are
# functional at SS, TT and FF, and of the shift mode at SS and FF
# (DESIGN_shift_CORNER.lib). handoff adds the merged GDS, the netlist with
# scan, the parasitics, the constraints by mode and the timing models checked
# against the flat layout (model-check). Each mode's constraints are handed
# on twice: as committed, and as resolved on the final layout
# (MODE_resolved.sdc), which needs no sign-off helper to read.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
SHIFT_CORNERS := SS FF
HANDOFF_MODES := func func_1ghz shift
MODEL_VIEWS := $(HANDOFF_CORNERS) $(SHIFT_CORNERS:%=shift_%)
VIEWS := $(HANDOFF_DIR)/$(DESIGN).lef $(MODEL_VIEWS:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib) \
    $(HANDOFF_DIR)/$(DESIGN)_pins.csv $(HANDOFF_DIR)/$(DESIGN)_spares.csv
HANDOFF := $(VIEWS) $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).v \
    $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.spef) \
    $(HANDOFF_MODES:%=$(HANDOFF_DIR)/constraints/%.sdc) \
    $(HANDOFF_MODES:%=$(HANDOFF_DIR)/constraints/%_resolved.sdc) \
    $(HANDOFF_DIR)/timing/model_check.rst
MODEL_CHECK := $(foreach view,$(MODEL_VIEWS),$(HANDOFF_DIR)/timing/flat_$(view).csv \
    $(HANDOFF_DIR)/timing/model_$(view).csv)
.PHONY: views handoff model-check clean-handoff

views: $(VIEWS)
handoff: $(HANDOFF)
model-check: $(HANDOFF_DIR)/timing/model_check.rst

clean: clean-handoff
clean-handoff:
	rm -rf $(HANDOFF_DIR)

# sign-off compares views/ with these
signoff: views

$(HANDOFF_DIR)/$(DESIGN).lef: scripts/abstract_lef.py $(PNR_DIR)/final.odb
	mkdir -p $(@D)
	$(PYTHON) scripts/abstract_lef.py $(PNR_DIR)/$(DESIGN).lef $(PNR_DIR)/floorplan.def $@

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(PNR_DIR)/final.odb
	mkdir -p $(@D)
	(echo "/* generated by make views */"; sed '1{/generated-by/d}' $(PNR_DIR)/$(DESIGN)_$*.lib) > $@

# every spare cell with its master and place, for a metal-only ECO
$(HANDOFF_DIR)/$(DESIGN)_spares.csv: scripts/spare_table.py $(PNR_DIR)/final.odb
	mkdir -p $(@D)
	$(PYTHON) scripts/spare_table.py $(PNR_DIR)/final.def > $@

$(HANDOFF_DIR)/$(DESIGN)_pins.csv: scripts/pin_table.py $(PNR_DIR)/final.odb
	mkdir -p $(@D)
	(echo "# generated by make views"; $(PYTHON) scripts/pin_table.py $(PNR_DIR)/final.def) > $@

# The kit has no layout of the SRAM macro, so its cell is the only one that
# may stay empty in the merged GDS.
$(HANDOFF_DIR)/$(DESIGN).gds: $(PNR_DIR)/final.odb
	mkdir -p $(@D)
	$(PYTHON) -c 'import sys, klayout.db as db; \
	    layout = db.Layout(); layout.read(sys.argv[1]); \
	    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in sys.argv[2:]]; \
	    print(f"{sys.argv[1]}: {layout.cells()} cells, without layout: {empty or sys.argv[2:]}"); \
	    sys.exit(1 if empty else 0)' $(PNR_DIR)/final.gds fakeram_256x128
	cp $(PNR_DIR)/final.gds $@

$(HANDOFF_DIR)/$(DESIGN).v: $(PNR_DIR)/final.odb
	mkdir -p $(@D)
	cp $(PNR_DIR)/final.v $@

$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(PNR_DIR)/final.odb
	mkdir -p $(@D)
	cp $(PNR_DIR)/$(DESIGN)_$*.spef $@

$(HANDOFF_DIR)/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# timing models against the flat layout at the ports, a table per corner and mode
$(HANDOFF_DIR)/timing/model_check.rst: scripts/model_table.py $(MODEL_CHECK)
	$(PYTHON) scripts/model_table.py $(HANDOFF_DIR)/timing $(HANDOFF_DIR) \
	    --func $(HANDOFF_CORNERS) --shift $(SHIFT_CORNERS) > $@
