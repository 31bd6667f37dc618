# Equivalence of a gate-level netlist and the RTL in eqcheck, included by the main Makefile

# The including Makefile keeps its own default goal wherever this file is included.
equiv_default_goal := $(.DEFAULT_GOAL)

EQUIV_THREADS ?= $(FLOW_THREADS)
EQUIV_WALL_S ?= 600

EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT SLVT,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(EQUIV_LIB_DIR)/fakeram_256x128.lib $(EQUIV_LIB_DIR)/fakeram_256x64.lib
equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
EQUIV_LIB_LIST := $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(patsubst %,'%',$(EQUIV_LIBS))))

# Proof of one netlist against the RTL. $(1) is the netlist, $(2) the build
# folder, which must hold the synthesis stages (1_synth_stages) as hints.
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs in equiv/.
# The scan outputs come off both sides: gatesyn leaves them out of the
# reference, and sed turns them into wires in a copy of the netlist.
# Only exit 0 passes, and an undecided proof (exit 2) fails.
define check_equivalence
	@rm -rf $(2)/equiv && mkdir -p $(2)/equiv
	$(SYNTH) ref --top $(BLOCK) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(2)/equiv/ref.findings -o $(2)/equiv/ref.v $(RTL_FILES) > $(2)/equiv/ref.log 2>&1 \
	  || { tail -20 $(2)/equiv/ref.log; exit 1; }
	sed -z -E -e 's/,\s*scan_out\s*\)\s*;/);/' \
	  -e 's/\n\s*output\s*(\[[0-9]+:[0-9]+\])?\s*scan_out\s*;/\n wire \1 scan_out;/' $(1) > $(2)/equiv/net.v
	sed -e "s|@LIBRARIES@|$(EQUIV_LIB_LIST)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
	  tools/equiv.yaml > $(2)/equiv/job.yaml
	@cd $$(realpath $(2)) || exit 1; \
	  start=$$(date +%s); \
	  $(EQUIV) --config equiv/job.yaml > equiv/eqcheck.out 2>&1; status=$$?; \
	  grep -o "Verdict: .*" equiv/eqcheck.out | cut -c1-200; \
	  echo "equiv: exit $$status after $$(($$(date +%s) - start)) s, log in $(2)/equiv/eqcheck.out"; \
	  exit $$status
endef

.DEFAULT_GOAL := $(equiv_default_goal)
