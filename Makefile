# ===========================================================================
# Makefile
# Synthesis, layout and checks of tubeworm4
# ===========================================================================

SHELL     := /bin/bash
BUILD     ?= build
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

# The top cell's name, which every hand-off view bears, is the layout's own
TOP := $(shell sed -n 's/^set top  *\([A-Za-z0-9_]*\).*/\1/p' flow/settings.tcl)
ifeq ($(TOP),)
$(error flow/settings.tcl names no top cell)
endif

# The package comes first, and every other source in rtl/ follows it
RTL_FILES ?= rtl/tw_pkg.sv $(filter-out rtl/tw_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES := $(filter-out constraints/handoff.sdc,$(sort $(wildcard constraints/*.sdc)))
PLACED    := $(BUILD)/detail_place.def

.PHONY: all synth floorplan place cts route final gds picture ci-flow check-floorplan \
        check-floorplan-selftest check-flow-selftest clock-report clock-report-selftest early ci \
        signoff worst-paths worst-paths-selftest model clean FORCE
.DELETE_ON_ERROR:

all: place

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stage's stamp holds the hash of its inputs and is rewritten only when
# that hash changes, so a stage reruns on a change of content, never of date
define refresh_hash
	cat $(2) | sha256sum > $(1).new
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# build/ is normally a link to a scratch disk, else it is made as a folder
$(BUILD)/.folder:
	test -e $(BUILD) || mkdir -p $(BUILD)
	touch $@

include tools/flow.mk
include tools/final_equivalence.mk
include tools/checks.mk
include tools/handoff.mk
include noise.mk
include releases.mk
include tools/three_lane_equivalence.mk
include mutant_proof.mk

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

synth: $(BUILD)/synth/tubeworm4.v

floorplan: $(BUILD)/scan_swap.def

place: $(PLACED)

cts: $(BUILD)/clock_tree.def

route: $(BUILD)/detail_route.def

final: $(BUILD)/final/tubeworm4.def

# ---------------------------------------------------------------------------
# GDS of the final layout
# ---------------------------------------------------------------------------

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FINAL   := $(BUILD)/final/tubeworm4

$(FINAL).gds: $(FINAL).def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(FINAL).def -rd out=$@ -rd top=tubeworm4 \
	  -rd lefs=$(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef,$(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef,$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	  -rd layouts_files=$(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds,$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
	  -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map > $(BUILD)/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/gds.log; rm -f $@; exit 1; }
	tail -1 $(BUILD)/gds.log

gds: $(FINAL).gds

# ---------------------------------------------------------------------------
# Pictures of the placed and the routed layout
# ---------------------------------------------------------------------------

$(BUILD)/placed.png: $(PLACED) flow/picture.tcl
	PICTURE_DEF=$(PLACED) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit flow/picture.tcl > $(BUILD)/picture_placed.log 2>&1 \
	  || { tail -20 $(BUILD)/picture_placed.log; exit 1; }
	test -s $@

# The routed picture is taken before fill, which would cover the wires
$(BUILD)/routed.png: $(BUILD)/noise_last.def flow/picture.tcl
	PICTURE_DEF=$(BUILD)/noise_last.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit flow/picture.tcl > $(BUILD)/picture_routed.log 2>&1 \
	  || { tail -20 $(BUILD)/picture_routed.log; exit 1; }
	test -s $@

picture: $(BUILD)/placed.png $(BUILD)/routed.png

# The README's picture is the routed layout, scaled down; it is generated
# here and committed
doc/layout.png: $(BUILD)/routed.png
	convert $< -resize 640x -colors 64 -strip $@

# The clk tree's upper levels over the macros, from the routed design before
# fill; the picture is generated here and committed
$(BUILD)/clock_tree.png: $(BUILD)/noise_last.def flow/clock_picture.tcl
	PICTURE_DEF=$(BUILD)/noise_last.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit flow/clock_picture.tcl > $(BUILD)/picture_clock.log 2>&1 \
	  || { tail -20 $(BUILD)/picture_clock.log; exit 1; }
	test -s $@

doc/clock_tree.png: $(BUILD)/clock_tree.png
	convert $< -resize 640x -colors 64 -strip $@

# The drop maps of the IR report come from a sign-off run's static analysis,
# and are generated here and committed
SIGNOFF_OUT ?= $(BUILD)/signoff/tubeworm4
DROP_MAP     = python3 scripts/drop_map.py --run $(SIGNOFF_OUT) --out $@ --rail

doc/ir_drop_vdd.png: $(SIGNOFF_OUT)/ir/VDD.voltage.csv scripts/drop_map.py
	$(DROP_MAP) VDD

doc/ir_drop_vss.png: $(SIGNOFF_OUT)/ir/VSS.voltage.csv scripts/drop_map.py
	$(DROP_MAP) VSS

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check-floorplan: $(PLACED)
	python3 scripts/check_floorplan.py --placed $(PLACED) --floorplan $(BUILD)/floorplan.def \
	  --settings flow/settings.tcl --pdk $(PDK_ROOT)

# The check must reject the bad placement kept in tests/cases, among other
# items for its outline and its starting utilization
check-floorplan-selftest:
	if python3 scripts/check_floorplan.py --placed tests/cases/bad_floorplan.def \
	     --floorplan tests/cases/bad_floorplan.def --settings tests/cases/bad_settings.tcl \
	     --pdk $(PDK_ROOT) > $(BUILD)/check_floorplan_selftest.txt; then \
	  cat $(BUILD)/check_floorplan_selftest.txt; echo "check-floorplan-selftest: the bad case passed"; exit 1; fi
	cat $(BUILD)/check_floorplan_selftest.txt
	grep -q '^FAIL frozen outline: die 1000.32 x 600.18 um, .* frozen die 2530.56 x 1602.72 um' \
	  $(BUILD)/check_floorplan_selftest.txt
	grep -q '^FAIL utilization: .*, target 62% +- 2$$' $(BUILD)/check_floorplan_selftest.txt
	echo "check-floorplan-selftest: the bad case was rejected, with its outline and starting utilization"

# The flow check must reject router markers, unlisted negative slack and
# macros clocked late or not at all, and accept slack that the pending list
# names. A macro clock report that is missing or has no count line fails too.
check-flow-selftest:
	if python3 scripts/check_flow.py --reports tests/cases/flow_checks --pending /dev/null \
	     > $(BUILD)/check_flow_selftest.txt; then \
	  echo "check-flow-selftest: the bad case passed"; exit 1; fi
	grep -q 'placement gate: logic path' $(BUILD)/check_flow_selftest.txt
	grep -q 'placement gate: reads_after_tree' $(BUILD)/check_flow_selftest.txt
	grep -q 'dec_m.u_ram.u_macro is clocked 0.059 ns after its capture registers' $(BUILD)/check_flow_selftest.txt
	grep -q 'dec_b.u_ram.u_macro has no clock arrival' $(BUILD)/check_flow_selftest.txt
	for report in final_macro_clocks_uncounted.txt absent.txt; do \
	  if python3 scripts/check_flow.py --reports tests/cases/flow_checks --pending tests/cases/flow_checks/pending \
	       --macro-clocks tests/cases/flow_checks/$$report > $(BUILD)/check_flow_selftest.txt; then \
	    echo "check-flow-selftest: the macro clock report $$report passed"; exit 1; fi; \
	  grep -E 'macro clocks: .*(no count line|no report)' $(BUILD)/check_flow_selftest.txt || exit 1; \
	done
	python3 scripts/check_flow.py --reports tests/cases/flow_checks \
	  --pending tests/cases/flow_checks/pending > $(BUILD)/check_flow_selftest.txt || true
	grep -q 'router_violations is 3$$' $(BUILD)/check_flow_selftest.txt
	grep -q 'listed in pending as tubeworm4:slack' $(BUILD)/check_flow_selftest.txt
	grep -q 'listed in pending as placement_gate' $(BUILD)/check_flow_selftest.txt
	! grep -q 'is not pending' $(BUILD)/check_flow_selftest.txt
	echo "check-flow-selftest: markers, unlisted slack, gate misses and late macro clocks were rejected, listed ones accepted"

# ---------------------------------------------------------------------------
# Clock trees of the final layout
# ---------------------------------------------------------------------------

# Each corner and bound reads the hand-off parasitics of that corner with
# the fill tied to ground or left out, so make handoff comes first
CLOCK_CORNERS ?= slow typ fast
CLOCK_BOUNDS  ?= fill nofill
CLOCK_SPEF    ?= $(BUILD)/handoff/$(TOP)_%.spef

# A budget that the release misses passes only within its row among the
# open items of signoff/pending
clock-report: clock-arrivals
	python3 scripts/check_clocks.py --spec doc/plan.rst --reports $(BUILD)/reports --corners $(CLOCK_CORNERS) \
	  --bounds $(CLOCK_BOUNDS) --listed signoff/pending --release $(LAYOUT_RELEASE)

# The first bad case has a late register, a register without arrival and a
# clock without sinks at the slow corner, an unparsed line at the typical
# one and no report at the fast one. The second is within every budget but
# for 0.45 ns of register skew at the slow corner with fill.
clock-report-selftest:
	if python3 scripts/check_clocks.py --spec doc/plan.rst --reports tests/cases/clock_report --bounds fill \
	     > $(BUILD)/clock_report_selftest.txt; then \
	  cat $(BUILD)/clock_report_selftest.txt; echo "clock-report-selftest: the bad case passed"; exit 1; fi
	cat $(BUILD)/clock_report_selftest.txt
	grep -q 'FAIL clk slow fill: insertion delay 9.900 ns over' $(BUILD)/clock_report_selftest.txt
	grep -q 'FAIL clk slow fill: register skew .* over' $(BUILD)/clock_report_selftest.txt
	grep -q 'FAIL clk slow fill: 1 pins without arrival' $(BUILD)/clock_report_selftest.txt
	grep -q 'FAIL pclk slow fill: no clock pins reached' $(BUILD)/clock_report_selftest.txt
	grep -q "FAIL .*clock_tree_typ_fill.txt: unparsed line" $(BUILD)/clock_report_selftest.txt
	grep -q 'FAIL fast fill: no report' $(BUILD)/clock_report_selftest.txt
	if python3 scripts/check_clocks.py --spec doc/plan.rst --reports tests/cases/clock_skew \
	     > $(BUILD)/clock_report_selftest_skew.txt; then \
	  cat $(BUILD)/clock_report_selftest_skew.txt; echo "clock-report-selftest: the skew case passed"; exit 1; fi
	test $$(grep -c 'FAIL' $(BUILD)/clock_report_selftest_skew.txt) -eq 1
	grep -q 'FAIL clk slow fill: register skew 0.450 ns over 0.200 ns' $(BUILD)/clock_report_selftest_skew.txt
	python3 scripts/check_clocks.py --spec doc/plan.rst --reports tests/cases/clock_skew \
	  --listed tests/cases/clock_skew/listed_misses --release 9.9 > $(BUILD)/clock_report_selftest_listed.txt
	grep -q 'LISTED MISS clk slow fill: register skew 0.450 ns' $(BUILD)/clock_report_selftest_listed.txt
	for release in 9.8 9.7; do \
	  if python3 scripts/check_clocks.py --spec doc/plan.rst --reports tests/cases/clock_skew \
	       --listed tests/cases/clock_skew/listed_misses --release $$release \
	       > $(BUILD)/clock_report_selftest_$$release.txt; then \
	    echo "clock-report-selftest: row $$release passed"; exit 1; fi; \
	done
	grep -q 'beyond the 0.440 ns of row clock_report_9_8' $(BUILD)/clock_report_selftest_9.8.txt
	grep -q 'FAIL clk typ fill: row clock_report_9_7 lists a skew miss' $(BUILD)/clock_report_selftest_9.7.txt
	echo "clock-report-selftest: late, unreached and unparsed clocks, a missing report, 0.45 ns of skew, a miss beyond its row and a stale row were rejected, and a listed miss passed"

early: $(PLACED)
	signoff run signoff/tubeworm4.toml --early $(PLACED) --out $(BUILD)/signoff/early

# ---------------------------------------------------------------------------
# Continuous integration and sign-off
# ---------------------------------------------------------------------------

CORES ?= 14

# The bench and its mutants on the RTL, the flow at full size to the filled
# layout with its checks, the early sign-off check on the placed design, the
# hand-off views at both fill bounds with port timing, model check and
# timing with fill, the clock trees against their budgets, the noise on
# reset, clock and test nets, the project's own checks, the final
# netlist's equivalence with the RTL, the three-lane proof against release
# 1.1, the proof of the surviving mutant, release 1.1's own CI rebuild, the
# layout check on its release 1.0 layout and the rebuild of release 2.0's
# layout and views from its commit
ci:
	signoff run signoff/tubeworm4.toml --only lock,design,bench,coverage,mutants -j $(CORES) \
	  --out $(BUILD)/signoff/ci-function
	$(MAKE) ci-flow
	signoff run signoff/tubeworm4.toml --early $(PLACED) -j $(CORES) --out $(BUILD)/signoff/ci-early
	$(MAKE) check-floorplan check-floorplan-selftest check-flow-selftest
	$(MAKE) -j4 handoff-ci
	$(MAKE) clock-report clock-report-selftest
	$(MAKE) noise-check noise-check-selftest
	$(MAKE) own-checks
	$(MAKE) equivalence-final
	$(MAKE) equivalence-three-lane equivalence-three-lane-selftest
	$(MAKE) mutant-101-proof mutant-101-proof-selftest
	$(MAKE) release-1.1-ci
	$(MAKE) check-layout-1.0
	$(MAKE) release-2.0

# Every result from the committed files with the project's own checks, then
# the whole sign-off run and the worst paths of its timing reports. A
# failing check stops the call before the sign-off runs.
signoff: ci-flow
	$(MAKE) gds picture
	$(MAKE) -j4 handoff-ci
	$(MAKE) clock-report clock-report-selftest
	$(MAKE) noise-check noise-check-selftest
	$(MAKE) own-checks
	$(MAKE) equivalence-final
	$(MAKE) mutant-101-proof mutant-101-proof-selftest
	$(MAKE) worst-paths-selftest
	signoff run signoff/tubeworm4.toml -j $(CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/tubeworm4
	$(MAKE) worst-paths

SIGNOFF_RUN ?= $(BUILD)/signoff/tubeworm4
WORST_PATHS ?= $(BUILD)/reports/worst_paths.txt

worst-paths:
	mkdir -p $(dir $(WORST_PATHS))
	python3 scripts/worst_paths.py $(SIGNOFF_RUN) > $(WORST_PATHS) || { cat $(WORST_PATHS); exit 1; }
	cat $(WORST_PATHS)

# A report with a cut path must stop the listing
worst-paths-selftest:
	if python3 scripts/worst_paths.py tests/cases/worst_paths; then \
	  echo "worst-paths-selftest: FAIL, the cut report was read"; exit 1; fi
	echo "worst-paths-selftest: PASS, the cut report was rejected"

model:
	bash model/run.sh

clean:
	rm -rf $(BUILD)/synth $(BUILD)/equivalence $(BUILD)/reports $(BUILD)/final $(BUILD)/*.odb \
	  $(BUILD)/*.def $(BUILD)/*.log $(BUILD)/*.hash $(BUILD)/*.png $(BUILD)/.folder
