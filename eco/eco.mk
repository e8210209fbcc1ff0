# ===========================================================================
# eco.mk
# Release 1.1 ECO on the release 1.0 layout
# ===========================================================================

# The released sources stay as they are. A copy of them with the patch
# applied is the 1.1 design, and its own make, given the ECO's folder as
# its build and the layout as frozen, makes the views and runs the checks.
ECO        := $(BUILD)/eco1
ECO_SOURCE := $(ECO)/source
ECO_PATCH  := eco/release_1_1.patch
ECO_COPY   := Makefile design.json constraints eco flow rtl scripts signoff tb tests tools
ECO_START  := $(BUILD)/final/tubeworm
ECO_MAKE    = $(MAKE) -C $(ECO_SOURCE) BUILD=$(abspath $(ECO)) FROZEN_LAYOUT=1
ECO_LIB    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: eco-source eco-synth eco eco-plan-selftest eco-views eco-checks eco-ci eco-signoff

# ---------------------------------------------------------------------------
# Patched copy of the sources
# ---------------------------------------------------------------------------

$(ECO)/source.hash: FORCE | $(BUILD)/.folder
	mkdir -p $(ECO)
	$(call refresh_hash,$@,$(ECO_PATCH) $(shell find $(ECO_COPY) -type f | sort))

$(ECO_SOURCE)/patched: $(ECO)/source.hash
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPY) $(ECO_SOURCE)/
	patch -p1 -s -d $(ECO_SOURCE) < $(ECO_PATCH)
	touch $@

# The sign-off reads the patched design from the project's root
$(ECO)/design.json: $(ECO_SOURCE)/patched
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); prefix = sys.argv[2]; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(ECO_SOURCE)/design.json $(ECO_SOURCE)/ $@

eco-source: $(ECO)/design.json

# Synthesis of the patched design, the sign-off's netlist of 1.1
eco-synth: eco-source
	$(ECO_MAKE) synth

# ---------------------------------------------------------------------------
# ECO on the final 1.0 database
# ---------------------------------------------------------------------------

ECO_INPUTS := $(ECO_START).odb $(ECO_START).v $(ECO)/synth/tubeworm.v eco/plan_eco1.py eco/eco1.tcl flow/setup.tcl flow/settings.tcl \
              flow/reports.tcl flow/metal_fill.py tools/layout_hooks.tcl $(SDC_FILES)

$(ECO)/layout.hash: $(ECO_START).def FORCE | eco-synth
	mkdir -p $(ECO)
	$(call refresh_hash,$@,$(ECO_INPUTS))

# The plan is checked against the patched netlist's registers. The placed
# and floorplan views and the placement reports of 1.0 stand for 1.1,
# whose cells and places are those of 1.0.
$(ECO)/final/tubeworm.def: $(ECO)/layout.hash
	mkdir -p $(ECO)/reports
	python3 eco/plan_eco1.py --netlist $(ECO_START).v --def $(ECO_START).def --liberty $(ECO_LIB) \
	  --patched $(ECO)/synth/tubeworm.v --reach $$(awk '$$2 == "spare_reach" {print $$3}' flow/settings.tcl) \
	  --edits $(ECO)/edits.tcl --report $(ECO)/reports/plan.txt
	start=$$(date +%s); \
	BUILD=$(BUILD) ECO=$(ECO) $(LAYOUT) eco/eco1.tcl > $(ECO)/eco1.log 2>&1 \
	  || { tail -20 $(ECO)/eco1.log; exit 1; }; \
	printf '%-16s %6d s\n' eco1 $$(( $$(date +%s) - start )) > $(ECO)/reports/stage_times.txt
	cp $(BUILD)/floorplan.def $(BUILD)/detail_place.def $(ECO)/
	cp $(BUILD)/reports/place_timing.txt $(BUILD)/reports/place_macro_reads.txt \
	  $(BUILD)/reports/clock_tree_macro_reads.txt $(ECO)/reports/
	grep -E '^eco1: [0-9]+ nets|violations' $(ECO)/eco1.log | tail -3
	test -s $@

eco: $(ECO)/final/tubeworm.def

# The plan's own check must reject a plan with the partner term inverted
eco-plan-selftest: eco
	if python3 eco/plan_eco1.py --netlist $(ECO_START).v --def $(ECO_START).def --liberty $(ECO_LIB) \
	     --patched $(ECO)/synth/tubeworm.v --reach 250 --swap-partner \
	     --edits $(ECO)/selftest_edits.tcl --report $(ECO)/reports/plan_selftest.txt > $(ECO)/plan_selftest.log 2>&1; then \
	  echo "eco-plan-selftest: FAIL, the inverted partner term passed"; exit 1; fi
	grep -E '^plan: the edited netlist differs' $(ECO)/plan_selftest.log
	echo "eco-plan-selftest: PASS, the inverted partner term was rejected"

# ---------------------------------------------------------------------------
# Views, checks and sign-off of 1.1
# ---------------------------------------------------------------------------

eco-views: eco
	$(ECO_MAKE) gds handoff port-timing model-check model-check-selftest

eco-checks: eco eco-plan-selftest
	$(ECO_MAKE) LAYOUT_RELEASE=1.1 ci-flow own-checks equivalence-final

# CI: the 1.1 bench, coverage and mutants, the ECO with its flow checks,
# the project's own checks and the final netlist's equivalence
eco-ci: eco-source
	signoff run signoff/tubeworm_eco1.toml --only lock,design,bench,coverage,mutants -j $(CORES) \
	  --out $(BUILD)/signoff/ci-eco1-function
	$(MAKE) eco-checks

eco-signoff: eco-views eco-checks
	signoff run signoff/tubeworm_eco1.toml -j $(CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/tubeworm_eco1
	$(MAKE) worst-paths SIGNOFF_RUN=$(BUILD)/signoff/tubeworm_eco1 WORST_PATHS=$(ECO)/reports/worst_paths.txt
