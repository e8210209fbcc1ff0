# ===========================================================================
# handoff.mk
# Hand-off views of the final layout
# ===========================================================================

# ---------------------------------------------------------------------------
# Views and inputs
# ---------------------------------------------------------------------------

# HANDOFF_OUT takes the corner parasitics, the models and their reports
# elsewhere, so that a finished build can be read without being written.
# The abstract session writes into BUILD alone.
HANDOFF_OUT     ?= $(BUILD)
HANDOFF         := $(HANDOFF_OUT)/handoff
HANDOFF_FINAL   := $(BUILD)/final/tubeworm4
HANDOFF_THREADS ?= 4
EXTRACTION      := openroad -no_splash -no_init -exit
HANDOFF_CORNERS := slow typ fast
HANDOFF_SPEFS   := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/tubeworm_$(corner).spef)
HANDOFF_LIBS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/tubeworm_$(corner).lib)
HANDOFF_HASHES  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/handoff_$(corner).hash)
HANDOFF_COPIES  := $(HANDOFF)/tubeworm4.gds $(HANDOFF)/tubeworm4.v

# The abstract session reads the final database and its nominal parasitics
HANDOFF_LAYOUT  := $(HANDOFF_FINAL).odb $(HANDOFF_FINAL).spef flow/settings.tcl

.PHONY: handoff

handoff: $(HANDOFF)/tubeworm4.lef $(HANDOFF_SPEFS) $(HANDOFF_LIBS) $(HANDOFF)/tubeworm4.gds
	ls -l $(HANDOFF)

# ---------------------------------------------------------------------------
# GDS and netlist as the flow wrote them
# ---------------------------------------------------------------------------

# The nominal SPEF of earlier hand-offs is removed, so that only the corner
# files are handed on
$(HANDOFF_OUT)/handoff_copies.hash: $(HANDOFF_FINAL).def $(HANDOFF_FINAL).gds FORCE
	mkdir -p $(HANDOFF_OUT)
	$(call refresh_hash,$@,$(HANDOFF_FINAL).gds $(HANDOFF_FINAL).v)

$(HANDOFF)/tubeworm4.gds: $(HANDOFF_OUT)/handoff_copies.hash
	mkdir -p $(HANDOFF)
	rm -f $(HANDOFF)/tubeworm4.spef
	cp $(HANDOFF_FINAL).v $(HANDOFF)/tubeworm4.v
	cp $(HANDOFF_FINAL).gds $@

# ---------------------------------------------------------------------------
# Abstract and functional constraints
# ---------------------------------------------------------------------------

# The session also writes tubeworm4.sdc
$(BUILD)/handoff_abstract.hash: $(HANDOFF_FINAL).def FORCE
	test "$(HANDOFF_OUT)" = "$(BUILD)" || { echo "handoff: the abstract is written into BUILD, not HANDOFF_OUT"; exit 1; }
	$(call refresh_hash,$@,$(HANDOFF_LAYOUT) flow/handoff.tcl flow/setup.tcl flow/reports.tcl \
	  tools/layout_hooks.tcl $(sort $(wildcard constraints/*.sdc)))

$(HANDOFF)/tubeworm4.lef: $(BUILD)/handoff_abstract.hash
	mkdir -p $(HANDOFF) $(BUILD)/reports
	BUILD=$(BUILD) HANDOFF_THREADS=$(HANDOFF_THREADS) $(LAYOUT) flow/handoff.tcl \
	  > $(BUILD)/handoff_abstract.log 2>&1 || { tail -20 $(BUILD)/handoff_abstract.log; exit 1; }
	test -s $(HANDOFF)/tubeworm4.sdc
	test -s $@

# ---------------------------------------------------------------------------
# Parasitics of every corner, in one session
# ---------------------------------------------------------------------------

# OpenROAD extracts as sign-off does, from the final DEF on one thread
$(HANDOFF_OUT)/handoff_parasitics.hash: $(HANDOFF_FINAL).def FORCE
	mkdir -p $(HANDOFF_OUT)
	$(call refresh_hash,$@,$(HANDOFF_FINAL).def flow/settings.tcl flow/handoff_timing.tcl)

$(HANDOFF_SPEFS) &: $(HANDOFF_OUT)/handoff_parasitics.hash
	mkdir -p $(HANDOFF)
	BUILD=$(BUILD) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_STEP=parasitics HANDOFF_THREADS=1 \
	  $(EXTRACTION) flow/handoff_timing.tcl > $(HANDOFF_OUT)/handoff_parasitics.log 2>&1 \
	  || { tail -20 $(HANDOFF_OUT)/handoff_parasitics.log; exit 1; }
	for spef in $(HANDOFF_SPEFS); do test -s $$spef || exit 1; done

# ---------------------------------------------------------------------------
# Timing models, one session a corner
# ---------------------------------------------------------------------------

$(HANDOFF_HASHES): $(HANDOFF_OUT)/handoff_%.hash: $(HANDOFF)/tubeworm_%.spef FORCE
	$(call refresh_hash,$@,$(HANDOFF_FINAL).odb $(HANDOFF)/tubeworm_$*.spef flow/settings.tcl \
	  flow/handoff_timing.tcl constraints/handoff.sdc constraints/clocks_func.sdc constraints/crossings.sdc)

$(HANDOFF_LIBS): $(HANDOFF)/tubeworm_%.lib: $(HANDOFF_OUT)/handoff_%.hash
	mkdir -p $(HANDOFF) $(HANDOFF_OUT)/reports
	BUILD=$(BUILD) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_STEP=model HANDOFF_CORNER=$* HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  $(LAYOUT) flow/handoff_timing.tcl > $(HANDOFF_OUT)/handoff_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_OUT)/handoff_$*.log; exit 1; }
	test -s $@

# ---------------------------------------------------------------------------
# Port timing and check of the models, one session a corner
# ---------------------------------------------------------------------------

# The final database, the corner parasitics and the models are checked for
# in the recipes rather than made here, so that a finished build can be
# read without being written
TIMING_OUT     ?= $(HANDOFF_OUT)/reports
TIMING_CORNERS ?= slow fast
PORT_REPORTS   := $(foreach corner,$(TIMING_CORNERS),$(TIMING_OUT)/port_timing_$(corner).txt)
MODEL_PORTS    := $(foreach corner,$(TIMING_CORNERS),$(TIMING_OUT)/model_ports_$(corner).txt)
MODEL_CASES    := tests/cases/model_check

.PHONY: port-timing model-check model-check-selftest

$(TIMING_OUT)/port_timing.hash: FORCE
	mkdir -p $(TIMING_OUT)
	$(call refresh_hash,$@,$(HANDOFF_FINAL).odb $(foreach corner,$(TIMING_CORNERS),$(HANDOFF)/tubeworm_$(corner).spef) \
	  flow/settings.tcl flow/port_timing.tcl $(sort $(wildcard constraints/*.sdc)))

# View budget: receive and merged ports in the budgets' environment
$(TIMING_OUT)/port_timing_%.txt: $(TIMING_OUT)/port_timing.hash
	test -s $(HANDOFF_FINAL).odb && test -s $(HANDOFF)/tubeworm_$*.spef
	BUILD=$(BUILD) PORT_TIMING_CORNER=$* PORT_TIMING_VIEW=budget PORT_TIMING_REPORT=$@ \
	  PORT_TIMING_SPEF=$(HANDOFF)/tubeworm_$*.spef PORT_TIMING_THREADS=$(HANDOFF_THREADS) $(LAYOUT) flow/port_timing.tcl \
	  > $(TIMING_OUT)/port_timing_$*.log 2>&1 || { tail -20 $(TIMING_OUT)/port_timing_$*.log; exit 1; }
	test -s $@

# View model: every port in the conditions that the models are read at
$(TIMING_OUT)/model_ports_%.txt: $(TIMING_OUT)/port_timing.hash
	test -s $(HANDOFF_FINAL).odb && test -s $(HANDOFF)/tubeworm_$*.spef
	BUILD=$(BUILD) PORT_TIMING_CORNER=$* PORT_TIMING_VIEW=model PORT_TIMING_REPORT=$@ \
	  PORT_TIMING_SPEF=$(HANDOFF)/tubeworm_$*.spef PORT_TIMING_THREADS=$(HANDOFF_THREADS) $(LAYOUT) flow/port_timing.tcl \
	  > $(TIMING_OUT)/model_ports_$*.log 2>&1 || { tail -20 $(TIMING_OUT)/model_ports_$*.log; exit 1; }
	test -s $@

port-timing: $(PORT_REPORTS)
	for report in $(PORT_REPORTS); do echo "== $$report"; sed -n '/^Mean/,/^$$/p;/^Summary/,$$p' $$report; done

# Every corner is compared before the verdict
model-check: $(MODEL_PORTS)
	status=0; \
	for corner in $(TIMING_CORNERS); do \
	  echo "== model-check $$corner"; \
	  python3 scripts/compare_models.py --model $(HANDOFF)/tubeworm_$$corner.lib \
	    --flat $(TIMING_OUT)/model_ports_$$corner.txt --report $(TIMING_OUT)/model_check_$$corner.txt \
	    || status=1; \
	done; \
	exit $$status

# The altered model must fail on its three faults and pass the rest, and
# the broken table must stop the comparison
model-check-selftest:
	mkdir -p $(TIMING_OUT)
	if python3 scripts/compare_models.py --model $(MODEL_CASES)/bad_model.lib --flat $(MODEL_CASES)/ports.txt \
	     --report $(TIMING_OUT)/model_check_selftest.txt; then \
	  echo "model-check-selftest: FAIL, the altered model passed"; exit 1; fi
	grep -q '^rxb_valid  *missing from the model  FAIL$$' $(TIMING_OUT)/model_check_selftest.txt
	grep -q '^rxa_valid  *clk  *rise  hold .*FAIL, not in the model$$' $(TIMING_OUT)/model_check_selftest.txt
	grep -q '^tx_tag\[1\]  *clk  *rise  most .*FAIL$$' $(TIMING_OUT)/model_check_selftest.txt
	grep -q '^tx_valid  *clk  *rise  least .*PASS$$' $(TIMING_OUT)/model_check_selftest.txt
	test $$(grep -c 'PASS$$' $(TIMING_OUT)/model_check_selftest.txt) -eq 8
	test $$(grep -c 'FAIL' $(TIMING_OUT)/model_check_selftest.txt) -eq 4
	if python3 scripts/compare_models.py --model $(MODEL_CASES)/bad_table.lib --flat $(MODEL_CASES)/ports.txt \
	     --report $(TIMING_OUT)/model_check_selftest_table.txt; then \
	  echo "model-check-selftest: FAIL, the broken table passed"; exit 1; fi
	grep -q '^FAIL tdo tck falling_edge: table shape' $(TIMING_OUT)/model_check_selftest_table.txt
	echo "model-check-selftest: PASS, the altered model and the broken table failed"
