# ===========================================================================
# flow.mk
# Rules that run synthesis, layout and equivalence tools
# ===========================================================================

# ---------------------------------------------------------------------------
# Tools
# ---------------------------------------------------------------------------

SYNTHESIS   := gatesyn
LAYOUT      := laypnr -exit
EQUIVALENCE := eqcheck
THREADS     ?= 8

KIT_LIBS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS   := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl $(SDC_FILES)

$(BUILD)/synth.hash: FORCE | $(BUILD)/.folder
	$(call refresh_hash,$@,$(SYNTH_INPUTS))

$(BUILD)/synth/tubeworm4.v: $(BUILD)/synth.hash
	mkdir -p $(BUILD)/synth
	printf '%s\n' $(RTL_FILES) > $(BUILD)/synth/files.f
	SYNTH_RTL=$(BUILD)/synth/files.f SYNTH_SDC=constraints/func.sdc SYNTH_OUT=$(BUILD)/synth \
	  SYNTH_THREADS=$(THREADS) $(SYNTHESIS) tools/synth.tcl > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	grep 'FLOW-040' $(BUILD)/synth/synth.log

# Each stage's wall time goes to reports/stage_times.txt
define run_stages
	mkdir -p $(BUILD)/reports
	for stage in $(1); do \
	  start=$$(date +%s); \
	  BUILD=$(BUILD) $(LAYOUT) flow/$$stage.tcl > $(BUILD)/$$stage.log 2>&1 \
	    || { tail -20 $(BUILD)/$$stage.log; exit 1; }; \
	  printf '%-16s %6d s\n' $$stage $$(( $$(date +%s) - start )) >> $(BUILD)/reports/stage_times.txt; \
	done
endef

# Each stage's stamp also holds the stamp of the stage before, since a
# database carries settings (do-not-touch marks) that its DEF leaves out

# ---------------------------------------------------------------------------
# Floorplan: outline, grid and scan flops
# ---------------------------------------------------------------------------

FLOORPLAN_INPUTS := $(BUILD)/synth/tubeworm4.v flow/setup.tcl flow/settings.tcl flow/reports.tcl flow/floorplan.tcl \
                    flow/grid.tcl flow/scan_swap.tcl $(SDC_FILES)

$(BUILD)/floorplan.hash: $(BUILD)/synth/tubeworm4.v FORCE
	$(call refresh_hash,$@,$(FLOORPLAN_INPUTS))

$(BUILD)/scan_swap.def: $(BUILD)/floorplan.hash
	$(call run_stages,floorplan grid scan_swap)

# ---------------------------------------------------------------------------
# Placement: global placement, scan chains, detailed placement
# ---------------------------------------------------------------------------

PLACE_INPUTS := $(BUILD)/scan_swap.def flow/setup.tcl flow/settings.tcl flow/reports.tcl flow/global_place.tcl \
                flow/scan_stitch.tcl flow/spares.tcl flow/detail_place.tcl $(SDC_FILES)

$(BUILD)/place.hash: $(BUILD)/scan_swap.def FORCE
	$(call refresh_hash,$@,$(BUILD)/floorplan.hash $(PLACE_INPUTS))

$(BUILD)/detail_place.def: $(BUILD)/place.hash
	$(call run_stages,global_place scan_stitch spares detail_place)
	cat $(BUILD)/reports/place_timing.txt

# ---------------------------------------------------------------------------
# Clock trees, global and detailed routing, fill and final views
# ---------------------------------------------------------------------------

LAYOUT_COMMON := flow/setup.tcl flow/settings.tcl flow/reports.tcl flow/wiring.tcl tools/layout_hooks.tcl $(SDC_FILES)

$(BUILD)/clock_tree.hash: $(PLACED) FORCE
	$(call refresh_hash,$@,$(BUILD)/place.hash $(PLACED) flow/clock_tree.tcl $(LAYOUT_COMMON))

$(BUILD)/clock_tree.def: $(BUILD)/clock_tree.hash
	$(call run_stages,clock_tree)

$(BUILD)/global_route.hash: $(BUILD)/clock_tree.def FORCE
	$(call refresh_hash,$@,$(BUILD)/clock_tree.hash $(BUILD)/clock_tree.def flow/global_route.tcl $(LAYOUT_COMMON))

$(BUILD)/global_route.def: $(BUILD)/global_route.hash
	$(call run_stages,global_route)

$(BUILD)/detail_route.hash: $(BUILD)/global_route.def FORCE
	$(call refresh_hash,$@,$(BUILD)/global_route.hash $(BUILD)/global_route.def flow/detail_route.tcl flow/route_eco.tcl $(LAYOUT_COMMON))

# The routed design's last wiring faults are mended by a scripted ECO
$(BUILD)/detail_route.def: $(BUILD)/detail_route.hash
	$(call run_stages,detail_route route_eco)

# Reset, clock and test nets that the noise check finds over the flow's
# bound on the routed design's own parasitics get a stronger driver and a
# spacing rule. The check's verdict is not the stage's: it fails only on a
# run or a net without a figure.
QUIET_NET_PEAK := $(shell sed -n 's/^set quiet_net_peak  *\([0-9.]*\).*/\1/p' flow/settings.tcl)
QUIET_NET_LAST := $(shell sed -n 's/^set quiet_net_last  *\([0-9.]*\).*/\1/p' flow/settings.tcl)
NOISE_ECO_INPUTS := flow/noise_probe.tcl flow/noise_eco.tcl scripts/noise_check.py doc/noise_thresholds.csv \
                    doc/noise_limits.csv $(LAYOUT_COMMON)

$(BUILD)/noise_eco.hash: $(BUILD)/detail_route.def FORCE
	$(call refresh_hash,$@,$(BUILD)/detail_route.hash $(BUILD)/route_eco.def $(NOISE_ECO_INPUTS))

# $(1) round (route, fill or last), $(2) probe folder, $(3) stage that the
# ECO saves, $(4) selection bound; each step's log is named after its folder
# or stage
define noise_step
	start=$$(date +%s); \
	NOISE_ROUND=$(1) BUILD=$(BUILD) $(LAYOUT) flow/$(2).tcl > $(BUILD)/$(3).log 2>&1 \
	  || { tail -20 $(BUILD)/$(3).log; exit 1; }; \
	printf '%-16s %6d s\n' $(3) $$(( $$(date +%s) - start )) >> $(BUILD)/reports/stage_times.txt
endef

define noise_round
	test -n "$(4)"
	mkdir -p $(BUILD)/reports
	rm -rf $(BUILD)/$(2)
	$(call noise_step,$(1),noise_probe,$(2))
	$(NOISE_CHECK) --netlist $(BUILD)/$(2)/$(TOP).v --out $(BUILD)/$(2) \
	  --run slow:routed=$(BUILD)/$(2)/$(TOP).spef --run fast:routed=$(BUILD)/$(2)/$(TOP).spef \
	  --select $(4)=$(BUILD)/reports/$(3)_nets.txt > $(BUILD)/$(2)/noise_select.log \
	  || { tail -20 $(BUILD)/$(2)/noise_select.log; exit 1; }
	tail -1 $(BUILD)/$(2)/noise_select.log
	$(call noise_step,$(1),noise_eco,$(3))
endef

$(BUILD)/noise_eco.def: $(BUILD)/noise_eco.hash
	$(call noise_round,route,noise_probe,noise_eco,$(QUIET_NET_PEAK))

# Cells on paths that the metal fill makes late are sized up on the routed
# design. A probe fills a copy as the last stage fills, and OpenROAD
# extracts it with the fill tied to ground, as for the hand-off, on one
# thread. A timing session chooses the sizes on those parasitics, and the
# ECO stage gives them to the routed design and routes what moved.
FILL_EXTRACTION := openroad -no_splash -no_init -exit
FILL_PROBE_INPUTS := flow/fill_probe.tcl flow/fill.tcl flow/metal_fill.py flow/handoff_timing.tcl $(LAYOUT_COMMON)
FILL_PROBE_SPEFS  := $(foreach corner,slow typ fast,$(BUILD)/fill_probe/handoff/tubeworm4_$(corner)_fill.spef)

$(BUILD)/fill_probe.hash: $(BUILD)/noise_eco.def FORCE
	$(call refresh_hash,$@,$(BUILD)/noise_eco.hash $(BUILD)/noise_eco.def $(FILL_PROBE_INPUTS))

$(FILL_PROBE_SPEFS) &: $(BUILD)/fill_probe.hash
	rm -rf $(BUILD)/fill_probe
	$(call run_stages,fill_probe)
	mkdir -p $(BUILD)/fill_probe/handoff
	start=$$(date +%s); \
	BUILD=$(BUILD) HANDOFF_OUT=$(BUILD)/fill_probe HANDOFF_DEF=$(BUILD)/fill_probe/tubeworm4.def \
	  HANDOFF_STEP=parasitics HANDOFF_THREADS=1 HANDOFF_FILL=grounded \
	  $(FILL_EXTRACTION) flow/handoff_timing.tcl > $(BUILD)/fill_probe_parasitics.log 2>&1 \
	  || { tail -20 $(BUILD)/fill_probe_parasitics.log; exit 1; }; \
	printf '%-16s %6d s\n' fill_extraction $$(( $$(date +%s) - start )) >> $(BUILD)/reports/stage_times.txt
	for spef in $(FILL_PROBE_SPEFS); do test -s $$spef || exit 1; done

$(BUILD)/fill_eco.hash: $(FILL_PROBE_SPEFS) FORCE
	$(call refresh_hash,$@,$(BUILD)/fill_probe.hash $(FILL_PROBE_SPEFS) flow/fill_size.tcl flow/fill_eco.tcl)

$(BUILD)/fill_eco.def: $(BUILD)/fill_eco.hash
	$(call run_stages,fill_size fill_eco)

# The sizing for fill reroutes nets beside the quiet ones, so a second
# round of the noise ECO follows it
$(BUILD)/noise_fill.hash: $(BUILD)/fill_eco.def FORCE
	$(call refresh_hash,$@,$(BUILD)/fill_eco.hash $(BUILD)/fill_eco.def $(NOISE_ECO_INPUTS))

$(BUILD)/noise_fill.def: $(BUILD)/noise_fill.hash
	$(call noise_round,fill,noise_probe_fill,noise_fill,$(QUIET_NET_PEAK))

# The second round's reroutes can bring a net that it did not take near the
# limit, so a last round takes the nets then over a higher bound
$(BUILD)/noise_last.hash: $(BUILD)/noise_fill.def FORCE
	$(call refresh_hash,$@,$(BUILD)/noise_fill.hash $(BUILD)/noise_fill.def $(NOISE_ECO_INPUTS))

$(BUILD)/noise_last.def: $(BUILD)/noise_last.hash
	$(call noise_round,last,noise_probe_last,noise_last,$(QUIET_NET_LAST))

$(BUILD)/finish.hash: $(BUILD)/noise_last.def FORCE
	$(call refresh_hash,$@,$(BUILD)/noise_last.hash $(BUILD)/noise_last.def flow/finish.tcl flow/fill.tcl flow/metal_fill.py \
	  $(LAYOUT_COMMON))

$(BUILD)/final/tubeworm4.def: $(BUILD)/finish.hash
	$(call run_stages,finish)


# ---------------------------------------------------------------------------
# Equivalence of the synthesized netlist with the RTL
# ---------------------------------------------------------------------------

# The checker refuses links and inputs in its own folder, so it runs in the
# real folder with its inputs one level down. An unknown value that the
# reference's findings name may take any value (golden_x dont_care), as the
# reference writer advises.
EQUIV_DIR = $(realpath $(BUILD))/equivalence

$(BUILD)/equivalence.hash: $(BUILD)/synth/tubeworm4.v FORCE
	$(call refresh_hash,$@,$(BUILD)/synth/tubeworm4.v $(RTL_FILES) tools/flow.mk)

$(BUILD)/equivalence/pass: $(BUILD)/equivalence.hash
	test -d "$(realpath $(BUILD))"
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net
	$(SYNTHESIS) ref --top tubeworm4 $(addprefix --lib ,$(SLOW_LIBS)) -o $(EQUIV_DIR)/ref/ref.v \
	  --findings $(EQUIV_DIR)/ref/findings.txt $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	cp $(BUILD)/synth/tubeworm4.v $(EQUIV_DIR)/net/
	cp -r $(BUILD)/synth/hints $(EQUIV_DIR)/net/hints
	{ echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['net/tubeworm4.v', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'tubeworm4'"; \
	  echo "verilog_design2_top: 'tubeworm4'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(SLOW_LIBS))]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/ref/findings.txt; \
	    then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk', 'tck']"; \
	  echo "reset: {rst_n: 0, presetn: 0, trst_n: 0}"; \
	  echo "reset_cycles: 3"; \
	  echo "control_rule: off"; \
	  echo "hints: ['net/hints']"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 \
	  || { tail -20 run.log; exit 1; }
	tail -3 $(EQUIV_DIR)/run.log
	touch $@

comma := ,

.PHONY: equivalence
equivalence: $(BUILD)/equivalence/pass

# ---------------------------------------------------------------------------
# Checks of the flow for CI
# ---------------------------------------------------------------------------

# The flow runs to the filled and extracted layout, each mode is checked in
# a session of its own, and the verdict allows only what signoff/pending lists
ci-flow: $(BUILD)/final/tubeworm4.def
	for mode in func shift; do \
	  CHECK_MODE=$$mode BUILD=$(BUILD) $(LAYOUT) flow/flow_checks.tcl > $(BUILD)/checks_$$mode.log 2>&1 \
	    || { tail -20 $(BUILD)/checks_$$mode.log; exit 1; }; \
	done
	python3 scripts/check_flow.py --reports $(BUILD)/reports --pending signoff/pending
	cat $(BUILD)/reports/stage_times.txt

# ---------------------------------------------------------------------------
# Clock arrivals of the final layout
# ---------------------------------------------------------------------------

# One session a corner and fill bound, each with that corner's views alone.
# CLOCK_SPEF names the parasitics, with % standing for the corner and bound
# (slow_fill). The final layout is read as it stands, so a finished build
# is checked without being redone.
.PHONY: clock-arrivals
clock-arrivals:
	test -s $(BUILD)/final/tubeworm4.odb
	mkdir -p $(BUILD)/reports
	for corner in $(CLOCK_CORNERS); do for bound in $(CLOCK_BOUNDS); do \
	  rm -f $(BUILD)/reports/clock_tree_$${corner}_$$bound.txt; \
	  start=$$(date +%s); \
	  BUILD=$(BUILD) CLOCK_CORNER=$$corner CLOCK_BOUND=$$bound \
	    CLOCK_SPEF=$(subst %,$${corner}_$$bound,$(CLOCK_SPEF)) \
	    CLOCK_REPORT=$(BUILD)/reports/clock_tree_$${corner}_$$bound.txt \
	    $(LAYOUT) flow/clock_report.tcl > $(BUILD)/clock_report_$${corner}_$$bound.log 2>&1 \
	    || { tail -20 $(BUILD)/clock_report_$${corner}_$$bound.log; exit 1; }; \
	  echo "clock-arrivals: $$corner $$bound in $$(( $$(date +%s) - start )) s"; \
	done; done
