# ===========================================================================
# final_equivalence.mk
# Equivalence of the final netlist with the RTL
# ===========================================================================

# The final netlist has scan stitched in. It is compared in functional mode,
# with scan_en and test_mode held low, and the scan outputs are taken off both
# sides, since the RTL ties them low.
FINAL_EQUIV_DIR = $(realpath $(BUILD))/final_equivalence

$(BUILD)/final_equivalence.hash: $(BUILD)/final/tubeworm4.v FORCE
	$(call refresh_hash,$@,$(BUILD)/final/tubeworm4.v $(RTL_FILES) tools/final_equivalence.mk scripts/strip_ports.py)

$(BUILD)/final_equivalence/pass: $(BUILD)/final_equivalence.hash
	test -d "$(realpath $(BUILD))"
	rm -rf $(FINAL_EQUIV_DIR) && mkdir -p $(FINAL_EQUIV_DIR)/ref $(FINAL_EQUIV_DIR)/net
	$(SYNTHESIS) ref --top tubeworm4 $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  -o $(FINAL_EQUIV_DIR)/ref/ref.v --findings $(FINAL_EQUIV_DIR)/ref/findings.txt \
	  $(RTL_FILES) > $(FINAL_EQUIV_DIR)/ref.log 2>&1
	python3 scripts/strip_ports.py --port scan_out $(BUILD)/final/tubeworm4.v $(FINAL_EQUIV_DIR)/net/tubeworm4.v
	{ echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['net/tubeworm4.v', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'tubeworm4'"; \
	  echo "verilog_design2_top: 'tubeworm4'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(SLOW_LIBS))]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(FINAL_EQUIV_DIR)/ref/findings.txt; \
	    then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk', 'tck']"; \
	  echo "reset: {rst_n: 0, presetn: 0, trst_n: 0}"; \
	  echo "reset_cycles: 3"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "control_rule: off"; \
	  echo "budget_wall_s: 2400"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(FINAL_EQUIV_DIR)/job.yaml
	cd $(FINAL_EQUIV_DIR) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 \
	  || { tail -20 run.log; exit 1; }
	tail -3 $(FINAL_EQUIV_DIR)/run.log
	touch $@

.PHONY: equivalence-final
equivalence-final: $(BUILD)/final_equivalence/pass
