# ===========================================================================
# mutant_proof.mk
# Proof that mutant 101 shows at no port
# ===========================================================================

MUTANT_CASE  := tests/cases/mutant_101
MUTANT_BUILD := $(BUILD)/mutant_101
MUTANT_RTL   := rtl/tw_pkg.sv rtl/tw_gf_inv.sv rtl/tw_clock_gate.sv rtl/tw_mdec_keyeq.sv rtl/tw_mdec_chien.sv
MUTANT_WALL  ?= 1800

.PHONY: mutant-101-proof mutant-101-proof-selftest

# ---------------------------------------------------------------------------
# Mutant copies of the Chien search
# ---------------------------------------------------------------------------

# The patch must apply to the frozen RTL as it stands, and the module is
# renamed so that both copies elaborate side by side
$(MUTANT_BUILD)/mutants/%.sv: $(MUTANT_CASE)/%.patch rtl/tw_mdec_chien.sv | $(BUILD)/.folder
	mkdir -p $(dir $@)
	set -o pipefail; patch -s -o - rtl/tw_mdec_chien.sv $< \
	  | sed 's/^module tw_mdec_chien$$/module tw_mdec_chien_mutant/' > $@.new
	grep -q '^module tw_mdec_chien_mutant$$' $@.new
	mv $@.new $@

# ---------------------------------------------------------------------------
# Miter proofs
# ---------------------------------------------------------------------------

# $(1) run name, $(2) mutant case, $(3) miter parameters
define mutant_miter
	mkdir -p $(MUTANT_BUILD)
	sed -e 's#@FILES@#$(abspath $(MUTANT_RTL) $(MUTANT_BUILD)/mutants/$(2).sv $(MUTANT_CASE)/clock_gate_cell.sv $(MUTANT_CASE)/chien_miter.sv)#' \
	  -e 's#@PARAMETERS@#$(3)#' $(MUTANT_CASE)/chien_miter.sby > $(MUTANT_BUILD)/$(1).sby
	cd $(MUTANT_BUILD) && { timeout $(MUTANT_WALL) sby -f $(1).sby > $(1).log 2>&1; echo $$? > $(1).rc; }
	grep 'summary: \|DONE' $(MUTANT_BUILD)/$(1).log | grep -v 'Treating undriven'
endef

# $(1) register of lane 3's merged Chien search that must have no reader
# The reader check reads the block without its assertions, which the
# elaborator does not take and which drive nothing
define chien_reader
	yosys -q -l $(MUTANT_BUILD)/reader_$(1).log \
	  -p 'read_slang $(RTL_FILES) $(MUTANT_CASE)/clock_gate_cell.sv $(MUTANT_CASE)/sram_box.sv --empty-blackboxes --ignore-assertions --top tubeworm4' \
	  -p 'opt_clean' \
	  -p 'select -assert-count 1 c:$$driver$$u_lane?3?.u_dec_m.u_chien.last3' \
	  -p 'select -assert-none c:$$driver$$u_lane?3?.u_dec_m.u_chien.$(1)'
endef

# The proof passes only on a PASS from the unbounded engine; a failure,
# an unknown result or the wall limit fails the target
mutant-101-proof: $(MUTANT_BUILD)/mutants/last1_unreset.sv
	$(call chien_reader,out_last)
	echo "mutant-101-proof: out_last of lane 3's merged Chien search has no reader"
	$(call mutant_miter,proof,last1_unreset,)
	test "$$(cat $(MUTANT_BUILD)/proof.rc)" = 0
	grep -q 'DONE (PASS, rc=0)' $(MUTANT_BUILD)/proof.log
	echo "mutant-101-proof: PASS, the mutant equals the design at every compared output from reset"

# The miter must find valid1 without its reset, which shows at out_en and
# out_sym, and the survivor itself once out_last is compared. The reader
# check must refuse last3, which fail reads.
mutant-101-proof-selftest: $(MUTANT_BUILD)/mutants/valid1_unreset.sv $(MUTANT_BUILD)/mutants/last1_unreset.sv
	$(call mutant_miter,selftest_valid1,valid1_unreset,-G STRENGTHEN=0)
	test "$$(cat $(MUTANT_BUILD)/selftest_valid1.rc)" = 2
	grep -q 'DONE (FAIL, rc=2)' $(MUTANT_BUILD)/selftest_valid1.log
	grep -q 'failed assertion chien_miter\.output_' $(MUTANT_BUILD)/selftest_valid1.log
	$(call mutant_miter,selftest_out_last,last1_unreset,-G STRENGTHEN=0 -G COMPARE_LAST=1)
	test "$$(cat $(MUTANT_BUILD)/selftest_out_last.rc)" = 2
	grep -q 'failed assertion chien_miter\.output_out_last' $(MUTANT_BUILD)/selftest_out_last.log
	if ( $(call chien_reader,last3) ) > /dev/null 2>&1; then \
	  echo "mutant-101-proof-selftest: last3 passed the reader check"; exit 1; fi
	grep -q 'Assertion failed: selection is not empty: .*u_chien\.last3' $(MUTANT_BUILD)/reader_last3.log
	echo "mutant-101-proof-selftest: PASS, both observable cases were found and last3 was refused"
