# ECO 1: the bench on the patched copy, and the edges case on release 1.2

ECO_CASES := $(ECO_SRC)/tests/cases
ECO_BENCH := $(ECO_DIR)/bench.f
LEVEL_JSON_$(DESIGN)_eco1 := design_eco1.json
LEVEL_JSON_$(DESIGN)_eco1_1ghz := design_eco1_1ghz.json
PERIOD_NS_$(DESIGN)_eco1 := $(PERIOD_NS_$(DESIGN))
PERIOD_NS_$(DESIGN)_eco1_1ghz := $(PERIOD_NS_$(DESIGN)_1ghz)
.PHONY: eco1-sim eco1-edges-on-release

eco1-sim: $(ECO_LEVELS:%=$(SIM_DIR)/%/pass)

# bench file list on the copy's RTL
$(ECO_BENCH): tb/bench.f $(ECO_SRC)/copied
	mkdir -p $(@D)
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' tb/bench.f > $@
	! grep -q '^rtl/' $@
	for file in $$(grep '^$(ECO_SRC)/rtl/' $@); do test -f $$file || exit 1; done

# every run of an ECO level, on the copy's RTL and cases
# A run without the copy's cases would check release 1.2's expected streams,
# so such a run fails here.
$(ECO_LEVELS:%=$(SIM_DIR)/%/pass): $(SIM_DIR)/%/pass: $(ECO_BENCH) $(ECO_SRC)/copied \
    $(LEVEL_JSON_$(DESIGN)_eco1) $(LEVEL_JSON_$(DESIGN)_eco1_1ghz) $(wildcard tb/*.sv tb/*.v)
	mkdir -p $(@D)
	rm -f $@
	$(PYTHON) -c 'import json, sys; [print(run) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' \
	    $(LEVEL_JSON_$*) > $(@D)/runs.txt
	test -s $(@D)/runs.txt
	while read -r plusargs; do \
	    case " $$plusargs " in \
	        *" +cases=$(ECO_CASES) "*) ;; \
	        *) echo "FAIL $* $$plusargs (not on $(ECO_CASES))"; exit 1 ;; \
	    esac; \
	    name=$$(echo "$$plusargs" | sed 's| *+cases=[^ ]*||' | tr -d '+' | tr ' =' ',_'); \
	    $(POPPY) sim -f $(ECO_BENCH) --top $(BENCH_TOP) $$plusargs +period_ns=$(PERIOD_NS_$*) \
	        < /dev/null > $(@D)/$$name.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(@D)/$$name.log)" = "BENCH PASS" ]; then \
	        echo "pass $* $$plusargs"; \
	    else \
	        echo "FAIL $* $$plusargs (exit $$status, $(@D)/$$name.log)"; exit 1; \
	    fi; \
	done < $(@D)/runs.txt
	touch $@

# the edges case on release 1.2's RTL, which must fail
# Release 1.2 sends the reserved codes that the copy's expected streams leave
# out, so every failure must be a sample that differs from its expected value.
# A hang, a missing frame or a clean pass fails this target.
ECO_EDGES_DIR := $(SIM_DIR)/eco1_edges_on_release

eco1-edges-on-release: $(ECO_EDGES_DIR)/fails

$(ECO_EDGES_DIR)/fails: tb/bench.f $(RTL) $(wildcard tb/*.sv tb/*.v) $(ECO_SRC)/copied
	mkdir -p $(@D)
	rm -f $@
	$(POPPY) sim -f tb/bench.f --top $(BENCH_TOP) +test=edges +cases=$(ECO_CASES) \
	    +period_ns=$(PERIOD_NS_$(DESIGN)) < /dev/null > $(@D)/edges.log 2>&1; \
	status=$$?; \
	echo "edges on release 1.2's RTL: exit $$status, $(@D)/edges.log"; \
	grep -h "BENCH" $(@D)/edges.log; \
	failures=$$(grep -c "^BENCH FAIL" $(@D)/edges.log); \
	mismatches=$$(grep -c "^BENCH FAIL rend[0-2]: got data [0-9]* .*, expected data [0-9]* " $(@D)/edges.log); \
	if [ $$status -ne 0 ] && [ $$failures -gt 0 ] && [ $$failures -eq $$mismatches ] \
	    && ! grep -q "^BENCH PASS" $(@D)/edges.log; then \
	    echo "edges fails on release 1.2 as it must: $$mismatches renditions with a wrong sample"; \
	else \
	    echo "FAIL: edges on release 1.2 did not fail on a sample value"; exit 1; \
	fi
	touch $@

# four-state reset simulation of the patched RTL, as release 1.2's
ECO_RESET_DIR := $(SIM_DIR)/eco1_reset
.PHONY: eco1-reset-sim

eco1-reset-sim: $(ECO_RESET_DIR)/pass

$(ECO_RESET_DIR)/pass: $(ECO_BENCH) $(ECO_SRC)/copied tb/fakeram_256x128.sv tests/reset/reset_x_tb.sv
	mkdir -p $(@D)
	rm -f $@
	for run in $(RESET_RUNS); do \
	    options=; \
	    [ $$run = both ] || options="$(RESET_LONE_OPTIONS)"; \
	    $(POPPY) sim -f $(ECO_BENCH) tests/reset/reset_x_tb.sv --top reset_x_tb +reset=$$run $$options \
	        < /dev/null > $(@D)/$$run.log 2>&1; \
	    status=$$?; \
	    grep -h "^reset " $(@D)/$$run.log; \
	    if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(@D)/$$run.log)" != "RESET PASS" ]; then \
	        echo "FAIL: reset $$run (exit $$status, $(@D)/$$run.log)"; exit 1; \
	    fi; \
	done
	touch $@
