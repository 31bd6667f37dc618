# Checks of the release 2.0 sources and netlists, included by the main Makefile

.PHONY: low-power-rtl-equiv low-power-rtl-equiv-bad low-power-rtl-equiv-fault

# Equivalence with release 1.2
# 2.0 differs from 1.2 only at the macros' clock pins. A copy of the 2.0
# synthesis with each macro clock gate made a buffer from its clock is proved
# against the 1.2 RTL, with the 2.0 synthesis stages as hints.
LP_PROOF_DIR := $(LP_DIR)/proof
LP_PROOF_BAD_DIR := $(LP_DIR)/proof_bad
LP_BAD_WRAPPER := g_seam[2].u_slice/u_odd
LP_BAD_POINT := $(subst /,.,$(LP_BAD_WRAPPER)).u_macro.ce_in

# equiv.mk takes scan_out off a netlist only where it ends the port list, as in
# the layout's netlists. Synthesis lists it in the middle, so the copy moves it.
# $(1) the proof folder, $(2) more options of the bypass script
define low_power_proof
	rm -rf $(1) && mkdir -p $(1)
	cp -al $(LP_DIR)/1_synth_stages $(1)/1_synth_stages
	python3 scripts/low_power_bypass.py $(LP_DIR)/1_synth.v --port-last scan_out --out $(1)/bypassed.v $(2)
	$(call check_equivalence,$(1)/bypassed.v,$(1))
endef

low-power-rtl-equiv: private RTL_FILES = $(GAIN_RTL_FILES)
low-power-rtl-equiv: $(LP_DIR)/1_synth.v $(GAIN_SRC)/.done
	$(call low_power_proof,$(LP_PROOF_DIR))

# Bad case: the same proof with the chip enable of one macro inverted. Only a
# failed proof passes; an undecided one (exit 2) is not taken for a failure.
low-power-rtl-equiv-fault: private RTL_FILES = $(GAIN_RTL_FILES)
low-power-rtl-equiv-fault: $(LP_DIR)/1_synth.v $(GAIN_SRC)/.done
	$(call low_power_proof,$(LP_PROOF_BAD_DIR)/run,--invert-enable '$(LP_BAD_WRAPPER)')

low-power-rtl-equiv-bad:
	@mkdir -p $(LP_PROOF_BAD_DIR)
	@$(MAKE) --no-print-directory low-power-rtl-equiv-fault > $(LP_PROOF_BAD_DIR)/proof.log 2>&1; \
	  grep -B1 "^equiv: exit" $(LP_PROOF_BAD_DIR)/proof.log; \
	  if ! grep -qF "ce_in of $(LP_BAD_WRAPPER)/u_macro inverted" $(LP_PROOF_BAD_DIR)/proof.log; then \
	    tail -5 $(LP_PROOF_BAD_DIR)/proof.log; echo "low-power-rtl-equiv-bad: the fault was not applied"; exit 1; \
	  fi; \
	  if ! grep -q "^equiv: exit 1 after" $(LP_PROOF_BAD_DIR)/proof.log \
	      || ! grep -qF "$(LP_BAD_POINT)" $(LP_PROOF_BAD_DIR)/run/equiv/report.json; then \
	    tail -5 $(LP_PROOF_BAD_DIR)/proof.log; \
	    echo "low-power-rtl-equiv-bad: the proof did not fail at $(LP_BAD_POINT)"; exit 1; \
	  fi; \
	  echo "low-power-rtl-equiv-bad: with its chip enable inverted, the proof fails at $(LP_BAD_POINT), as it must"

# Macro clock rule of the test-logic check
# The bad case clocks its macro through a gate whose test enable is on
# scan_en, and only a rejection with exit 1 naming that pin passes.
LP_CHECKS_DIR := $(LP_DIR)/checks

.PHONY: check-macro-gates-bad
check-macro-gates-bad: private BUILD_DIR = $(LP_CHECKS_DIR)
check-macro-gates-bad:
	@mkdir -p $(LP_CHECKS_DIR)/logs
	$(call expect_failure,macro_gate_scan_en,1,test enable SE is on port scan_en,python3 scripts/check_test_logic.py \
	  --only 'g_seam\[0\]\.u_slice\.u_even\.' tests/cases/test_logic/macro_gate_scan_en.v)
