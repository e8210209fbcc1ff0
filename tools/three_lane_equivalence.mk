# ===========================================================================
# three_lane_equivalence.mk
# Release 2.1's RTL at three lanes against release 1.1
# ===========================================================================

# ---------------------------------------------------------------------------
# Sides and folders
# ---------------------------------------------------------------------------

GATE_FORM       := yosys -q
THREE_LANE_DIR   = $(realpath $(BUILD))/three_lane
THREE_LANE_BAD   = $(realpath $(BUILD))/three_lane_selftest
THREE_LANE_SIZE := -G LANES=3
THREE_LANE_ID   := -G "ID_VALUE=32'h54570101"

# The repairs of release 2.2 change what the block does, so the four-lane
# side is the RTL of release 2.1 (commit 3259f87), the last that was proved
# against release 1.1. Release 1.1's patched sources exist only once its
# own make has run, so both lists are written by the shell, the package first.
RELEASE_2.1_RTL := $(RELEASES)/2.1/rtl
four_lane_files = { echo $(RELEASE_2.1_RTL)/tw_pkg.sv; \
                    ls $(RELEASE_2.1_RTL)/*.sv | LC_ALL=C sort | grep -v '/tw_pkg\.sv$$'; }
release_files   = { echo $(RELEASE_1.1_SOURCE)/rtl/tw_pkg.sv; \
                    ls $(RELEASE_1.1_SOURCE)/rtl/*.sv | LC_ALL=C sort | grep -v '/tw_pkg\.sv$$'; }

.PHONY: equivalence-three-lane equivalence-three-lane-selftest

# ---------------------------------------------------------------------------
# References, gate forms and jobs
# ---------------------------------------------------------------------------

# Reference of one side: folder, top, parameters, file list
three_lane_reference = mkdir -p $(1) && $(4) > $(1)/files.f \
  && $(SYNTHESIS) ref --top $(2) $(3) $(addprefix --lib ,$(SLOW_LIBS)) -o $(1)/ref.v \
       --findings $(1)/findings.txt -f $(1)/files.f > $(1)/ref.log 2>&1 \
  || { tail -20 $(1)/ref.log; exit 1; }

# The checker takes word-level cells on the golden side only, so each
# reference is also lowered to one-bit cells for its turn as the candidate.
# Its free values (x) become 0 there, which the same x on the golden side
# admits.
three_lane_gates = $(GATE_FORM) -l $(1)/gates.log -p "$(foreach lib,$(SLOW_LIBS),read_liberty -lib $(lib);) \
  read_verilog -icells $(1)/ref.v; hierarchy -top $(2); techmap; setundef -zero; opt_clean; \
  write_verilog -noattr -noexpr $(1)/gates.v" > /dev/null \
  || { tail -20 $(1)/gates.log; exit 1; }

# Job file: name, golden folder and top, candidate folder and top. It runs
# in the real folder with its inputs one level down, as the checker needs.
three_lane_job = { echo "input_paths:"; \
  echo "  - ['$(2)/ref.v', '$(2)/ref.v.boxes']"; \
  echo "  - ['$(4)/gates.v', '$(2)/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(3)'"; \
  echo "verilog_design2_top: '$(5)'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(SLOW_LIBS))]"; \
  echo "mode: replace"; \
  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/findings.txt; \
    then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
  echo "coarse_cells: true"; \
  echo "fine_cells: both"; \
  echo "clock: ['clk', 'pclk', 'tck']"; \
  echo "reset: {rst_n: 0, presetn: 0, trst_n: 0}"; \
  echo "reset_cycles: 3"; \
  echo "control_rule: off"; \
  echo "budget_wall_s: 1800"; \
  echo "threads: $(THREADS)"; \
  echo "report_json: $(1).json"; \
  echo "log_file: $(1).log"; } > $(1).yaml

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------

# The proof runs both ways, each side once as the golden, so that the free
# values of neither side can cover a difference in the other
$(BUILD)/three_lane.hash: release-1.1-source release-tree-2.1 FORCE | $(BUILD)/.folder
	$(call refresh_hash,$@,$(RELEASE_2.1_RTL)/*.sv $(RELEASE_1.1_SOURCE)/rtl/*.sv tools/three_lane_equivalence.mk)

$(BUILD)/three_lane/pass: $(BUILD)/three_lane.hash
	test -d "$(realpath $(BUILD))"
	rm -rf $(THREE_LANE_DIR)
	$(call three_lane_reference,$(THREE_LANE_DIR)/release,tubeworm,,$(release_files))
	$(call three_lane_reference,$(THREE_LANE_DIR)/four_lane,tubeworm4,$(THREE_LANE_SIZE) $(THREE_LANE_ID),$(four_lane_files))
	$(call three_lane_gates,$(THREE_LANE_DIR)/release,tubeworm)
	$(call three_lane_gates,$(THREE_LANE_DIR)/four_lane,tubeworm4)
	cd $(THREE_LANE_DIR) && $(call three_lane_job,forward,release,tubeworm,four_lane,tubeworm4) \
	  && { $(EQUIVALENCE) --config forward.yaml > forward.out 2>&1 || { tail -20 forward.out; exit 1; }; }
	cd $(THREE_LANE_DIR) && $(call three_lane_job,backward,four_lane,tubeworm4,release,tubeworm) \
	  && { $(EQUIVALENCE) --config backward.yaml > backward.out 2>&1 || { tail -20 backward.out; exit 1; }; }
	grep -h 'Verdict' $(THREE_LANE_DIR)/forward.out $(THREE_LANE_DIR)/backward.out
	touch $@

equivalence-three-lane: $(BUILD)/three_lane/pass

# ---------------------------------------------------------------------------
# Self-test on the default ID
# ---------------------------------------------------------------------------

# Both ways must end in a difference at prdata, where the ID register is
# read. An undecided run, a refusal or a crash exits otherwise and fails.
three_lane_differs = cd $(THREE_LANE_BAD) && $(call three_lane_job,$(1),$(2),$(3),$(4),$(5)) \
  && { $(EQUIVALENCE) --config $(1).yaml > $(1).out 2>&1; status=$$?; \
       grep -E 'Found difference for PO|Verdict' $(1).out; \
       if [ $$status -ne 1 ] || ! grep -q 'Verdict: NOT-EQUIVALENT' $(1).out \
          || ! grep -q 'Found difference for PO: prdata' $(1).out; then \
         echo "equivalence-three-lane-selftest: FAIL, $(1) exited $$status without a difference at prdata"; \
         exit 1; \
       fi; }

equivalence-three-lane-selftest: release-1.1-source release-tree-2.1 | $(BUILD)/.folder
	test -d "$(realpath $(BUILD))"
	rm -rf $(THREE_LANE_BAD)
	$(call three_lane_reference,$(THREE_LANE_BAD)/release,tubeworm,,$(release_files))
	$(call three_lane_reference,$(THREE_LANE_BAD)/four_lane,tubeworm4,$(THREE_LANE_SIZE),$(four_lane_files))
	$(call three_lane_gates,$(THREE_LANE_BAD)/release,tubeworm)
	$(call three_lane_gates,$(THREE_LANE_BAD)/four_lane,tubeworm4)
	$(call three_lane_differs,forward,release,tubeworm,four_lane,tubeworm4)
	$(call three_lane_differs,backward,four_lane,tubeworm4,release,tubeworm)
	echo "equivalence-three-lane-selftest: PASS, the default ID 0x54570200 was found different both ways"
