# gatesyn, laypnr, poppy and eqcheck: how the Makefile runs each step

FLOW_THREADS ?= 8

SYNTH := gatesyn
PNR := laypnr -exit -no_splash -threads $(FLOW_THREADS)

# Procedures that the layout stages call for the tool's own options
export FLOW_HOOKS := tools/hooks.tcl
SIM := poppy sim
EQUIV := eqcheck

# Synthesis: gatesyn runs tools/synth.tcl with the output folder and the RTL.
# $(1) is the output folder, $(2) the RTL files.
define run_synth
	FLOW_THREADS=$(FLOW_THREADS) $(SYNTH) tools/synth.tcl $(1) $(2) > $(1)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(1)/logs/1_synth.log; exit 1; }
endef

# A layout stage: laypnr runs flow/stages/$(1).tcl, which reads and writes
# databases under BUILD_DIR. laypnr's .odb is its own; everything that
# another tool reads goes out as DEF.
define run_stage
	$(PNR) -log $(BUILD_DIR)/logs/$(1).log flow/stages/$(1).tcl > /dev/null \
	  || { tail -20 $(BUILD_DIR)/logs/$(1).log; exit 1; }
endef

# A project script that reads a layout runs in laypnr as well.
run_layout_script = $(PNR) $(1)

# Simulation: poppy compiles and runs a file list in one go and exits 1 on
# $$error or a failed assertion. $(1) is the file list, $(2) the top, $(3) the seed.
define run_sim
	$(SIM) -f $(1) --top $(2) --seed $(3)
endef

# Equivalence: equiv.mk writes the reference and the job file and runs eqcheck.
