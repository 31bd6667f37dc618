# Scan shift check in poppy, with cell models from gatesyn

# The including Makefile keeps its own default goal wherever this file is included.
scan_default_goal := $(.DEFAULT_GOAL)

BUILD_DIR ?= build/seam_aligner
SCAN_BUILD ?= build/scan
SCAN_NETLIST ?= $(BUILD_DIR)/final.v
SCAN_CHAINS ?= $(BUILD_DIR)/4_scan_chains.txt
SCAN_THREADS ?= 4
SCAN_SEED ?= 1
SCAN_PYTHON ?= python3
SCAN_BAD_CHAIN := 4

SCAN_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBS := $(foreach vt,LVT SLVT,$(wildcard $(SCAN_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
SCAN_MACROS := tb/sram/fakeram_256x128.v tb/sram/fakeram_256x64.v

.PHONY: scan-models scan-shift-check scan-shift-check-bad

# Combinational cell models from the kit's Liberty. gatesyn gives clock gates
# no model (UTIL-014), and the bench generator writes its own for every
# sequential cell.
scan-models:
	@mkdir -p $(SCAN_BUILD)
	gatesyn models $(addprefix --lib ,$(SCAN_LIBS)) -o $(SCAN_BUILD)/kit_models.v > $(SCAN_BUILD)/kit_models.log 2>&1 \
	  || { cat $(SCAN_BUILD)/kit_models.log; exit 1; }

# Chain tracing, bench inputs and the shift simulation of one netlist, as one
# shell command. $(1) is the netlist, $(2) the chain report, $(3) the output folder.
define scan_shift
( mkdir -p $(3) && \
  { $(SCAN_PYTHON) scripts/scan_shift_bench.py --netlist $(1) --chains $(2) \
      --models $(SCAN_BUILD)/kit_models.v --out $(3) > $(3)/chains.log 2>&1 \
    || { cat $(3)/chains.log; exit 1; }; } && \
  cat $(3)/chains.log && \
  { poppy sim $(3)/cells.v $(1) $(SCAN_MACROS) tb/scan_shift_tb.sv -I $(3) --top scan_shift_tb \
      --timescale 1ps/1ps --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
      --seed $(SCAN_SEED) +seed=$(SCAN_SEED) > $(3)/shift.log 2>&1 \
    || { grep "scan-shift:\|rror" $(3)/shift.log; exit 1; }; } && \
  grep "scan-shift:" $(3)/shift.log && \
  grep -q "^scan-shift: [0-9]* passed, 0 failed" $(3)/shift.log )
endef

scan-shift-check: scan-models
	@test -f $(SCAN_NETLIST) || { echo "scan-shift-check: no netlist $(SCAN_NETLIST)"; exit 1; }
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_CHAINS),$(SCAN_BUILD)/good)

# Both bad cases are made from the good netlist and must fail: a chain report
# with the first flops of chains 1 and 2 swapped, which the tracing rejects,
# and a netlist with SE of one flop tied low, which only the simulation sees.
scan-shift-check-bad: scan-shift-check
	$(SCAN_PYTHON) scripts/scan_shift_bad.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --order $(SCAN_BUILD)/good/chain_order.txt --chain $(SCAN_BAD_CHAIN) --out $(SCAN_BUILD)/bad
	@if $(call scan_shift,$(SCAN_NETLIST),$(SCAN_BUILD)/bad/swapped_chains.txt,$(SCAN_BUILD)/bad/swapped) \
	    > $(SCAN_BUILD)/bad/swapped.log 2>&1; then \
	  echo "scan-shift-check-bad: the check passed a chain report with two flops swapped"; exit 1; \
	fi
	@grep "^MISMATCH" $(SCAN_BUILD)/bad/swapped.log
	@test "$$(grep -c '^MISMATCH' $(SCAN_BUILD)/bad/swapped.log)" = 2 \
	  || { echo "scan-shift-check-bad: the swapped report should give two mismatches"; exit 1; }
	@if $(call scan_shift,$(SCAN_BUILD)/bad/enable_cut.v,$(SCAN_CHAINS),$(SCAN_BUILD)/bad/enable_cut) \
	    > $(SCAN_BUILD)/bad/enable_cut.log 2>&1; then \
	  echo "scan-shift-check-bad: the check passed a netlist with one scan enable tied low"; exit 1; \
	fi
	@grep "FAIL\|failed" $(SCAN_BUILD)/bad/enable_cut.log
	@test "$$(grep -c ' FAIL$$' $(SCAN_BUILD)/bad/enable_cut.log)" = 1 \
	  && grep -q "^scan-shift: *$(SCAN_BAD_CHAIN) .* FAIL$$" $(SCAN_BUILD)/bad/enable_cut.log \
	  || { echo "scan-shift-check-bad: the cut enable should fail chain $(SCAN_BAD_CHAIN) alone"; exit 1; }
	@echo "scan-shift-check-bad: both bad cases are rejected"

.DEFAULT_GOAL := $(scan_default_goal)
