# seam_aligner: synthesis, layout, hand-off views and sign-off

# The flow scripts' copy of the ASAP7 platform, where the machine's
# environment doesn't name it
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
-include tools/checks.mk

BLOCK := seam_aligner
BUILD_DIR ?= build/$(BLOCK)
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_FILE := constraints/$(BLOCK).sdc
FLOW_SCRIPTS := $(sort $(wildcard flow/lib/*.tcl flow/$(BLOCK)/*.tcl)) $(FLOW_HOOKS)
PYTHON_EXE ?= /opt/eda/bin/python

export FLOW_BLOCK := $(BLOCK)
export BUILD_DIR
export SDC_FILE
export FLOW_THREADS
export NETLIST := $(BUILD_DIR)/1_synth.v

.PHONY: all synth floorplan place cts route final views early equiv check-netlist power-sources signoff ci picture \
	check-floorplan check-floorplan-routed check-floorplan-bad clean FORCE
all: final

include tools/scan.mk tools/equiv.mk
include tools/eco_equiv.mk

# Content stamps
# A stamp holds the hash of a step's inputs and is rewritten only when that
# hash changes, so a step reruns when its inputs change, not their dates.
# Makes that run side by side refresh the same stamps, so each writes its own
# scratch copy, named by its process.
stamp_id := $(shell echo $$PPID)
define hash_inputs
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@sha256sum $(1) | sha256sum > $@.new.$(stamp_id)
	@if cmp -s $@.new.$(stamp_id) $@; then rm $@.new.$(stamp_id); else mv $@.new.$(stamp_id) $@; fi
endef

# Synthesis
$(BUILD_DIR)/.1_synth.inputs: FORCE
	$(call hash_inputs,$(RTL_FILES) tools/synth.tcl $(SDC_FILE))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/.1_synth.inputs
	$(call run_synth,$(BUILD_DIR),$(RTL_FILES))

# Layout stages, each from the database of the one before
define layout_stage
$(BUILD_DIR)/.$(1).inputs: $(BUILD_DIR)/$(2) FORCE
	$$(call hash_inputs,$(BUILD_DIR)/$(2) flow/stages/$(1).tcl $(FLOW_SCRIPTS) $(SDC_FILE))

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/.$(1).inputs
	$$(call run_stage,$(1))
endef

$(eval $(call layout_stage,2_floorplan,1_synth.v))
$(eval $(call layout_stage,3_place,2_floorplan.odb))
$(eval $(call layout_stage,4_scan,3_place.odb))
$(eval $(call layout_stage,5_detail_place,4_scan.odb))
$(eval $(call layout_stage,6_cts,5_detail_place.odb))
$(eval $(call layout_stage,7_global_route,6_cts.odb))
$(eval $(call layout_stage,8_detail_route,7_global_route.odb))
$(eval $(call layout_stage,9_hold_eco,8_detail_route.odb))
$(eval $(call layout_stage,9_fill,9_hold_eco.odb))
$(eval $(call layout_stage,10_final,9_fill.odb))

# Netlist of the stitched placement, the last of the CI flow
$(BUILD_DIR)/4_scan.v: $(BUILD_DIR)/4_scan.odb flow/stages/4_scan_netlist.tcl
	$(call run_stage,4_scan_netlist)

# GDS: the final DEF with the cells' own layouts merged in
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

CELL_LEF := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef)

$(BUILD_DIR)/10_final.gds: $(BUILD_DIR)/10_final.odb flow/lib/merge_gds.py
	$(PYTHON_EXE) flow/lib/merge_gds.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def $(BUILD_DIR)/10_final.def --out $@ --lef $(CELL_LEF) --gds $(CELL_GDS)

# Hand-off views
# A session for each mode writes its plain SDC with slow and fast loaded, then
# a session for each corner writes its Liberty with that corner alone.
VIEW_MODES := func shift bist
VIEW_CORNERS := slow typical fast
VIEW_DIR := $(BUILD_DIR)/views
VIEW_INPUTS := flow/stages/11_sdc.tcl flow/stages/11_views.tcl flow/$(BLOCK)/setup.tcl scripts/sdc_record.tcl $(SDC_FILE)

$(VIEW_DIR)/.done: $(BUILD_DIR)/10_final.gds $(VIEW_INPUTS) $(VIEW_SPEF_SLOW) $(VIEW_SPEF_FAST)
	rm -rf $(VIEW_DIR) $(BUILD_DIR)/reports/views
	mkdir -p $(VIEW_DIR) $(BUILD_DIR)/reports/views
	for mode in $(VIEW_MODES); do \
	  VIEW_MODE=$$mode $(call run_stage,11_sdc); \
	  cp $(BUILD_DIR)/logs/11_sdc.log $(BUILD_DIR)/logs/11_sdc_$$mode.log; \
	done
	for corner in $(VIEW_CORNERS); do \
	  FLOW_CORNER=$$corner $(call run_stage,11_views); \
	  cp $(BUILD_DIR)/logs/11_views.log $(BUILD_DIR)/logs/11_views_$$corner.log; \
	done
	cp $(BUILD_DIR)/10_final.gds $(VIEW_DIR)/$(BLOCK).gds
	cp $(BUILD_DIR)/10_final.def $(VIEW_DIR)/$(BLOCK).def
	cp $(BUILD_DIR)/final.v $(VIEW_DIR)/$(BLOCK).v
	cp $(BUILD_DIR)/final.spef $(VIEW_DIR)/$(BLOCK).spef
	cd $(VIEW_DIR) && sha256sum $(BLOCK)* > SHA256SUMS
	touch $@

# Read-back of the plain SDCs
# Each is read in OpenSTA on the netlist view, one corner a session, and its
# worst setup and hold must lie within READBACK_TOLERANCE_PS of a sign-off
# run's. The parasitics and the flip-flop libraries default to that run's own,
# so that only the constraints differ. The flow's extraction differs by up to
# 8 ps at SS. The platform's SEQ libraries let no rising edge through a clock
# gate whose SE is held high, which in shift leaves the gated registers
# unclocked. Sign-off reads them with that arc made unconditional.
SIGNOFF_REPORT ?= build/signoff/$(BLOCK)/report.json
READBACK_SPEF_SS ?= $(dir $(SIGNOFF_REPORT))parasitics/SS.spef
READBACK_SPEF_FF ?= $(dir $(SIGNOFF_REPORT))parasitics/FF.spef
READBACK_SEQ_DIR ?= $(dir $(SIGNOFF_REPORT))liberty$(PLATFORM_DIR)/lib/NLDM
READBACK_TOLERANCE_PS ?= 2
READBACK_DIR := $(BUILD_DIR)/readback
READBACK_CASES := tests/cases/views_readback

.PHONY: check-views-timing check-views-timing-bad check-views-lef

# $(1) mode, $(2) corner, $(3) SDC, $(4) output folder
define readback
	READBACK_CORNER=$(2) READBACK_NETLIST=$(VIEW_DIR)/$(BLOCK).v READBACK_SPEF=$(READBACK_SPEF_$(2)) \
	  READBACK_SEQ_DIR=$(READBACK_SEQ_DIR) READBACK_SDC=$(3) READBACK_RESULT=$(4)/$(1)_$(2).txt READBACK_RECORD=$(4)/$(1)_$(2).rec \
	  sta -no_splash -exit -threads $(FLOW_THREADS) scripts/sdc_readback.tcl > $(4)/$(1)_$(2).log 2>&1 \
	  || { tail -5 $(4)/$(1)_$(2).log; exit 1; }
	@grep "^sdc_readback:" $(4)/$(1)_$(2).log

endef

# $(1) name, $(2) exit code, $(3) text that the log must hold, $(4) command
define expect_failure
	@$(4) > $(BUILD_DIR)/logs/$(1).log 2>&1; status=$$?; \
	  if [ $$status -ne $(2) ]; then cat $(BUILD_DIR)/logs/$(1).log; echo "$(1): exit $$status where $(2) was expected"; exit 1; fi; \
	  if ! grep -qF -- "$(3)" $(BUILD_DIR)/logs/$(1).log; then echo "$(1): no '$(3)' in the log"; exit 1; fi; \
	  grep -F -- "$(3)" $(BUILD_DIR)/logs/$(1).log | head -1; \
	  echo "$(1): rejected with exit $(2), as it must"
endef

compare_readback = python3 scripts/compare_readback.py --source-records $(BUILD_DIR)/reports/views \
	--tolerance-ps $(READBACK_TOLERANCE_PS)

check-views-timing: views
	rm -rf $(READBACK_DIR)
	mkdir -p $(READBACK_DIR) $(BUILD_DIR)/logs
	$(foreach mode,$(VIEW_MODES),$(foreach corner,SS FF,\
	  $(call readback,$(mode),$(corner),$(VIEW_DIR)/$(BLOCK)_$(mode).sdc,$(READBACK_DIR))))
	$(compare_readback) --report $(SIGNOFF_REPORT) --results $(READBACK_DIR) > $(READBACK_DIR)/table.txt; \
	  status=$$?; cat $(READBACK_DIR)/table.txt; exit $$status
	$(MAKE) --no-print-directory check-views-timing-bad

# A report without one figure, and a plain func SDC with rx_valid 50 ps late,
# read at FF, where rx_valid starts the worst setup path
check-views-timing-bad:
	$(call expect_failure,readback_missing_figure,1,has no figure hold_slack_func_FF_ns,\
	  $(compare_readback) --report $(READBACK_CASES)/report_without_hold_func_FF.json --results $(READBACK_DIR))
	mkdir -p $(READBACK_DIR)/rx_valid_late
	sed -f $(READBACK_CASES)/rx_valid_late.sed $(VIEW_DIR)/$(BLOCK)_func.sdc > $(READBACK_DIR)/rx_valid_late/$(BLOCK)_func.sdc
	@if cmp -s $(VIEW_DIR)/$(BLOCK)_func.sdc $(READBACK_DIR)/rx_valid_late/$(BLOCK)_func.sdc; then \
	  echo "rx_valid_late.sed changed nothing in $(VIEW_DIR)/$(BLOCK)_func.sdc"; exit 1; fi
	$(call readback,func,FF,$(READBACK_DIR)/rx_valid_late/$(BLOCK)_func.sdc,$(READBACK_DIR)/rx_valid_late)
	$(call expect_failure,readback_rx_valid_late,1,FAIL setup func FF differs by,\
	  $(compare_readback) --report $(SIGNOFF_REPORT) --results $(READBACK_DIR)/rx_valid_late --modes func --corners FF)
	@grep -F "only in the plain SDC" $(BUILD_DIR)/logs/readback_rx_valid_late.log

# The LEF abstract against the routed DEF and the pin plan, then the bad
# cases, each with the exit code and the messages it must give
LEF_CASES := tests/cases/lef_abstract

check-views-lef: views
	python3 scripts/check_lef.py --lef $(VIEW_DIR)/$(BLOCK).lef --def $(VIEW_DIR)/$(BLOCK).def
	python3 scripts/check_lef.py --lef $(LEF_CASES)/good.lef --def $(LEF_CASES)/block.def
	@mkdir -p $(BUILD_DIR)/logs
	@for case in moved_pin:1 wrong_ports:1 unparsed:2; do \
	  name=$${case%:*}; code=$${case#*:}; log=$(BUILD_DIR)/logs/check_lef_$$name.log; \
	  python3 scripts/check_lef.py --lef $(LEF_CASES)/$$name.lef --def $(LEF_CASES)/block.def > $$log 2>&1; status=$$?; \
	  if [ $$status -ne $$code ]; then cat $$log; echo "check_lef: exit $$status on $$name.lef, where $$code was expected"; exit 1; fi; \
	  while read -r line; do \
	    grep -qxF -- "$$line" $$log || { cat $$log; echo "check_lef: no '$$line' for $$name.lef"; exit 1; }; \
	  done < $(LEF_CASES)/$$name.expect; \
	  cat $$log; echo "check_lef rejects $$name.lef, as it must"; \
	done

# Targets
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/4_scan.odb
cts: $(BUILD_DIR)/6_cts.odb
route: $(BUILD_DIR)/8_detail_route.odb
final: $(BUILD_DIR)/10_final.gds
views: $(BUILD_DIR)/views/.done

# The floorplan check reads a DEF, the stitching's chain report and the
# layout settings: the placed block in CI, the routed one before sign-off.
# Each bad case must fail with the message in its expect.txt.
check_inputs = CHECK_DEF=$(1) CHECK_CHAINS=$(2) CHECK_SETUP=$(3)
BAD_CASES := tests/cases/floorplan_bad tests/cases/floorplan_no_chains tests/cases/floorplan_utilization \
	tests/cases/floorplan_aspect

define floorplan_check
	$(call check_inputs,$(1),$(2),flow/$(BLOCK)/setup.tcl) $(call run_layout_script,scripts/check_floorplan.tcl) \
	  > $(BUILD_DIR)/logs/$(3).log 2>&1 || { grep "FAIL\|Error" $(BUILD_DIR)/logs/$(3).log; exit 1; }
	@grep "^utilisation\|^core\|^scan chains\|check_floorplan" $(BUILD_DIR)/logs/$(3).log
endef

check-floorplan: place
	$(call floorplan_check,$(BUILD_DIR)/4_scan.def,$(BUILD_DIR)/4_scan_chains.txt,check_floorplan)
	$(MAKE) --no-print-directory check-floorplan-bad

ROUTED_CHAINS ?= $(BUILD_DIR)/6_cts_scan_chains.txt

check-floorplan-routed: $(BUILD_DIR)/10_final.odb
	$(call floorplan_check,$(BUILD_DIR)/10_final.def,$(ROUTED_CHAINS),check_floorplan_routed)

check-floorplan-bad:
	@mkdir -p $(BUILD_DIR)/logs
	@for case in $(BAD_CASES); do \
	  log=$(BUILD_DIR)/logs/$$(basename $$case).log; \
	  if $(call check_inputs,$$case/4_scan.def,$$case/4_scan_chains.txt,$$case/layout_settings.tcl) \
	      $(call run_layout_script,scripts/check_floorplan.tcl) > $$log 2>&1; then \
	    echo "check_floorplan passed the bad case $$case"; exit 1; \
	  fi; \
	  if ! grep -qF -f $$case/expect.txt $$log; then \
	    echo "check_floorplan failed $$case without the expected message: $$(cat $$case/expect.txt)"; exit 1; \
	  fi; \
	  grep -F -f $$case/expect.txt $$log | head -1; \
	  echo "check_floorplan rejects $$case, as it must"; \
	done

# Constraints and taps of the placed design, before any routing
EARLY_OUT ?= build/signoff/$(BLOCK).early

early: place
	signoff run signoff/$(BLOCK).toml --early $(BUILD_DIR)/4_scan.def -j $(FLOW_THREADS) --out $(EARLY_OUT)

# Equivalence of the stitched netlist and the RTL, in functional mode
equiv: $(BUILD_DIR)/4_scan.v
	$(call check_equivalence,$(BUILD_DIR)/4_scan.v,$(BUILD_DIR))

# Test logic on the SRAM inputs and SLVT share of a netlist, then their bad
# cases, each of which must end with the exit code given for its fault.
CHECK_NETLIST ?= $(BUILD_DIR)/4_scan.v

define expect_exit
	@mkdir -p $(BUILD_DIR)/logs
	@$(3) > $(BUILD_DIR)/logs/$(1).log 2>&1; status=$$?; \
	  tail -3 $(BUILD_DIR)/logs/$(1).log; \
	  if [ $$status -ne $(2) ]; then echo "$(1): exit $$status where $(2) was expected"; exit 1; fi; \
	  echo "$(1): rejected with exit $(2), as it must"
endef

check-netlist: $(CHECK_NETLIST)
	python3 scripts/check_test_logic.py --quiet $(CHECK_NETLIST)
	python3 scripts/count_vt.py $(CHECK_NETLIST)
	$(call expect_exit,test_logic_two_gates,1,python3 scripts/check_test_logic.py \
	  --only 'g_seam\[0\]\.u_slice\.u_even\.' tests/cases/test_logic/two_gates.v)
	$(call expect_exit,test_logic_unparsed,2,python3 scripts/check_test_logic.py tests/cases/test_logic/unparsed.v)
	$(call expect_exit,vt_share_slvt_30,1,python3 scripts/count_vt.py tests/cases/vt_share/slvt_30.v)

# Supply feed points under the bumps, for the IR-drop check of the routed block
power-sources: $(BUILD_DIR)/10_final.odb
	python3 scripts/bump_sources.py --def $(BUILD_DIR)/10_final.def --out signoff/$(BLOCK).sources.toml

# Continuous integration
# The steps run in this order and the first failure ends the run. The released
# configurations get their lock, design and bench checks; release 3.1, the one
# in work, gets coverage and mutants too, and its flow runs through scan
# stitching, whose netlist the checks read. It takes its pins from the routed
# 1.0 block, so 1.0 is built to the end.
CI_SIGNOFF_DIR ?= build/signoff/ci
CI_START := $(shell date +%s)

ci:
	signoff run signoff/$(BLOCK).toml --only lock,design,bench -j $(FLOW_THREADS) --out $(CI_SIGNOFF_DIR)
	$(MAKE) --no-print-directory hold-sources hold-cases-check
	signoff run signoff/$(BLOCK)_hold.toml --only lock,design,bench -j $(FLOW_THREADS) --out $(CI_SIGNOFF_DIR)-hold
	$(MAKE) --no-print-directory gain-sources gain-cases-check
	signoff run signoff/$(BLOCK)_gain.toml --only lock,design,bench -j $(FLOW_THREADS) --out $(CI_SIGNOFF_DIR)-gain
	$(MAKE) --no-print-directory low-power-sources
	signoff run signoff/$(BLOCK)_low_power.toml --only lock,design,bench -j $(FLOW_THREADS) --out $(CI_SIGNOFF_DIR)-low-power
	$(MAKE) --no-print-directory speed-grade-sources
	signoff run signoff/$(BLOCK)_speed_grade.toml --only lock,design,bench -j $(FLOW_THREADS) \
	  --out $(CI_SIGNOFF_DIR)-speed-grade
	$(MAKE) --no-print-directory mend-sources
	signoff run signoff/$(BLOCK)_mend.toml --only lock,design,bench,mutants,coverage -j $(FLOW_THREADS) \
	  --out $(CI_SIGNOFF_DIR)-mend
	$(MAKE) --no-print-directory mend-ci
	@echo "ci: passed in $$(($$(date +%s) - $(CI_START))) s"

# Every release is built and judged, each sign-off run in a folder of its
# own, and a failure in one doesn't stop the others. Release 1.0 is built
# first. Releases 2.0, 3.0 and 3.1 need only its database, so their checks
# and sign-off runs go one after the other beside those of 1.0, 1.1 and 1.2,
# each built on the one before, with their output in build/signoff-*.log
# (low-power, speed-grade, mend). Two sign-off runs at a time fit in the
# machine's memory, three do not. The verdicts are listed at the end.
SIGNOFF_OUT ?= build/signoff/$(BLOCK)
SIGNOFF_RELEASES = signoff-base:$(SIGNOFF_OUT) signoff-low-power:$(SIGNOFF_LP_OUT) \
	signoff-speed-grade:$(SIGNOFF_SG_OUT) signoff-mend:$(SIGNOFF_MD_OUT) signoff-hold:$(SIGNOFF_HOLD_OUT) \
	signoff-gain:$(SIGNOFF_GAIN_OUT)

.PHONY: signoff-base
signoff:
	$(MAKE) --no-print-directory final
	@failed=""; \
	( for side in signoff-low-power signoff-speed-grade signoff-mend; do \
	    $(MAKE) --no-print-directory $$side > build/$$side.log 2>&1; echo $$? > build/$$side.status; \
	  done ) & \
	for target in signoff-base signoff-hold signoff-gain; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	wait; \
	for side in signoff-low-power signoff-speed-grade signoff-mend; do \
	  tail -3 build/$$side.log; \
	  [ "$$(cat build/$$side.status)" = 0 ] || failed="$$failed $$side"; \
	done; \
	for release in $(SIGNOFF_RELEASES); do \
	  report=$${release#*:}/report.json; \
	  if [ -f $$report ]; then \
	    python3 -c "import json, sys; r = json.load(open(sys.argv[1])); print(f\"{sys.argv[2]}: {r['name']} {r['verdict']}\")" \
	      $$report $${release%%:*}; \
	  else echo "$${release%%:*}: no sign-off report"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# Release 1.0: the project's own checks on the routed block first, then the
# whole sign-off run, and last the read-back of the plain SDCs against that
# run; the clock-tree report is for the run record.
signoff-base: views check-floorplan check-floorplan-routed check-views-lef
	$(MAKE) --no-print-directory check-netlist CHECK_NETLIST=$(BUILD_DIR)/final.v
	$(MAKE) --no-print-directory scan-shift-check SCAN_NETLIST=$(BUILD_DIR)/final.v \
	  SCAN_CHAINS=$(BUILD_DIR)/6_cts_scan_chains.txt SCAN_BUILD=$(BUILD_DIR)/scan
	$(MAKE) --no-print-directory reset-x-check CHECKS_BUILD=$(BUILD_DIR)/checks
	CLOCK_DEF=$(BUILD_DIR)/10_final.def SPEF_SLOW=$(BUILD_DIR)/final.spef SPEF_FAST=$(BUILD_DIR)/final.spef \
	  $(call run_layout_script,scripts/report_clock_tree.tcl) > $(BUILD_DIR)/reports/clock_tree.txt
	signoff run signoff/$(BLOCK).toml -j $(FLOW_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory check-views-timing SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json

# Release 1.1: the same checks on the ECO layout, whose stages make runs
# only through hold-final, then its sign-off run and read-back
SIGNOFF_HOLD_OUT ?= build/signoff/$(BLOCK)_hold
SIGNOFF_HOLD_ARGS ?= $(SIGNOFF_ARGS)
HOLD_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(HOLD_DIR) -o $(HOLD_DIR)/10_final.odb

.PHONY: signoff-hold
signoff-hold: hold-final
	$(HOLD_MAKE) check-floorplan-routed ROUTED_CHAINS=$(HOLD_DIR)/eco_scan_chains.txt
	$(HOLD_MAKE) check-views-lef
	$(HOLD_MAKE) check-netlist CHECK_NETLIST=$(HOLD_DIR)/final.v
	$(HOLD_MAKE) scan-shift-check SCAN_NETLIST=$(HOLD_DIR)/final.v SCAN_CHAINS=$(HOLD_DIR)/eco_scan_chains.txt \
	  SCAN_BUILD=$(HOLD_DIR)/scan
	$(HOLD_MAKE) reset-x-check CHECKS_BUILD=$(HOLD_DIR)/checks \
	  RESET_X_SOURCES="$(HOLD_RTL_FILES) tb/sram/fakeram_256x128.v tb/sram/fakeram_256x64.v tb/cells/kit_cells.v"
	$(MAKE) --no-print-directory check-spares check-spares-stage-bad check-frozen-except
	signoff run signoff/$(BLOCK)_hold.toml -j $(FLOW_THREADS) --out $(SIGNOFF_HOLD_OUT) $(SIGNOFF_HOLD_ARGS)
	$(HOLD_MAKE) check-views-timing SIGNOFF_REPORT=$(SIGNOFF_HOLD_OUT)/report.json

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# Release 1.1, seam hold
# The patches in eco/seam_hold/ apply to a copy of the release 1.0 sources
# under build/seam_hold/src, which the hold configuration and the ECO read.
# The copy is made again whenever the content of a source or patch changes.
HOLD_DIR := build/seam_hold
HOLD_SRC := $(HOLD_DIR)/src
HOLD_PATCHES := $(sort $(wildcard eco/seam_hold/*.patch))
HOLD_COPIED := rtl tb model tests/cases design.json
HOLD_RTL_FILES = $(sort $(wildcard $(HOLD_SRC)/rtl/*.v))
# The 1.1 stages hash exactly these, so that later ECO scripts leave them be
ECO_LIB_SCRIPTS := flow/eco/eco_layout.tcl flow/eco/eco_patch.tcl flow/eco/eco_spares.tcl

.PHONY: hold-sources hold-synth

$(HOLD_SRC)/.inputs: FORCE
	@mkdir -p $(HOLD_SRC)
	@find $(HOLD_COPIED) -type f | LC_ALL=C sort | xargs sha256sum | cat - $(HOLD_PATCHES) | sha256sum > $@.new.$(stamp_id)
	@if cmp -s $@.new.$(stamp_id) $@; then rm $@.new.$(stamp_id); else mv $@.new.$(stamp_id) $@; fi

$(HOLD_SRC)/.done: $(HOLD_SRC)/.inputs $(HOLD_PATCHES)
	find $(HOLD_SRC) -mindepth 1 -maxdepth 1 ! -name .inputs -exec rm -rf {} +
	mkdir -p $(HOLD_SRC)/tests
	cp -r rtl tb model design.json $(HOLD_SRC)/
	cp -r tests/cases $(HOLD_SRC)/tests/
	for patch in $(HOLD_PATCHES); do \
	  patch -d $(HOLD_SRC) -p1 --quiet --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	touch $@

hold-sources: $(HOLD_SRC)/.done

# The patched model writes every scene and held case again in a scratch copy,
# and each folder must equal the one in the patched sources. Then a copy of
# those sources, with a vector changed by each sed script of
# tests/cases/hold_cases (CASE/FILE.sed edits CASE/FILE.hex), must fail the
# same comparison.
HOLD_CASES_SCRATCH ?= $(HOLD_DIR)/cases_check
HOLD_BAD_CASES := tests/cases/hold_cases
HOLD_GENERATOR := python3 model/generate_cases.py

# $(1) the folder of cases that must equal the model's
hold_cases_compare = names=$$(ls $(HOLD_CASES_SCRATCH)/cases); \
	  test -n "$$names" || { echo "hold-cases-check: no case written"; exit 1; }; \
	  for name in $$names; do \
	    diff -r $(HOLD_CASES_SCRATCH)/cases/$$name $(1)/$$name > $(HOLD_CASES_SCRATCH)/$$name.diff 2>&1 || { \
	      head -4 $(HOLD_CASES_SCRATCH)/$$name.diff; echo "hold-cases-check: $(1)/$$name differs from the model"; exit 1; }; \
	  done; \
	  for file in $$(grep -rlF -m1 --exclude-dir=hold_cases "Generated by $(HOLD_GENERATOR)" $(1)); do \
	    name=$$(basename $$(dirname $$file)); \
	    test -d $(HOLD_CASES_SCRATCH)/cases/$$name || { echo "hold-cases-check: $$file is written by no scene or case"; exit 1; }; \
	  done; \
	  echo "hold-cases-check: $$(echo $$names | wc -w) folders of $(1) equal the model's"

.PHONY: hold-cases-check hold-cases-check-bad

hold-cases-check: $(HOLD_SRC)/.done
	rm -rf $(HOLD_CASES_SCRATCH)
	mkdir -p $(HOLD_CASES_SCRATCH)
	cp -r $(HOLD_SRC)/model $(HOLD_CASES_SCRATCH)/model
	cd $(HOLD_CASES_SCRATCH) && $(HOLD_GENERATOR) --output cases > generate.log
	@$(call hold_cases_compare,$(HOLD_SRC)/tests/cases)
	$(MAKE) --no-print-directory hold-cases-check-bad

hold-cases-check-bad:
	rm -rf $(HOLD_CASES_SCRATCH)/bad
	cp -r $(HOLD_SRC)/tests/cases $(HOLD_CASES_SCRATCH)/bad
	@scripts=$$(cd $(HOLD_BAD_CASES) && ls */*.sed); test -n "$$scripts" || { echo "hold-cases-check: no bad case"; exit 1; }; \
	  for script in $$scripts; do \
	    vectors=$(HOLD_CASES_SCRATCH)/bad/$${script%.sed}.hex; \
	    sed -i -f $(HOLD_BAD_CASES)/$$script $$vectors || exit 1; \
	    if cmp -s $$vectors $(HOLD_SRC)/tests/cases/$${script%.sed}.hex; then \
	      echo "hold-cases-check: $(HOLD_BAD_CASES)/$$script changed nothing"; exit 1; fi; \
	  done
	@if ( $(call hold_cases_compare,$(HOLD_CASES_SCRATCH)/bad) ) > $(HOLD_CASES_SCRATCH)/bad.log 2>&1; then \
	  cat $(HOLD_CASES_SCRATCH)/bad.log; echo "hold-cases-check passed the vectors that $(HOLD_BAD_CASES) changes"; exit 1; \
	fi
	@grep -q "differs from the model" $(HOLD_CASES_SCRATCH)/bad.log || { \
	  cat $(HOLD_CASES_SCRATCH)/bad.log; echo "hold-cases-check failed $(HOLD_BAD_CASES) for another reason"; exit 1; }
	@cat $(HOLD_CASES_SCRATCH)/bad.log
	@echo "hold-cases-check rejects the vectors that $(HOLD_BAD_CASES) changes, as it must"

# Synthesis of the patched RTL, the netlist that the ECO copies its cones from
$(HOLD_DIR)/.1_synth.inputs: $(HOLD_SRC)/.done FORCE
	@mkdir -p $(HOLD_DIR)/logs $(HOLD_DIR)/reports
	@sha256sum $(HOLD_RTL_FILES) tools/synth.tcl $(SDC_FILE) | sha256sum > $@.new.$(stamp_id)
	@if cmp -s $@.new.$(stamp_id) $@; then rm $@.new.$(stamp_id); else mv $@.new.$(stamp_id) $@; fi

$(HOLD_DIR)/1_synth.v: $(HOLD_DIR)/.1_synth.inputs
	$(call run_synth,$(HOLD_DIR),$(HOLD_RTL_FILES))

hold-synth: $(HOLD_DIR)/1_synth.v

# The [frozen] exceptions name each 1.0 cell that the patch removed, as its
# report lists them. The check fails on a stale list, and its bad cases are a
# report without the list and a configuration with one name dropped.
HOLD_CONFIG := signoff/$(BLOCK)_hold.toml
frozen_except = python3 scripts/eco_frozen_except.py --report $(1) --config $(2)

.PHONY: hold-frozen-except check-frozen-except
hold-frozen-except: $(HOLD_DIR)/eco_1_patch.odb
	$(call frozen_except,$(HOLD_DIR)/reports/eco_patch.txt,$(HOLD_CONFIG))

check-frozen-except: private BUILD_DIR = $(HOLD_DIR)
check-frozen-except:
	$(call frozen_except,$(HOLD_DIR)/reports/eco_patch.txt,$(HOLD_CONFIG)) --check
	$(call expect_failure,frozen_except_no_section,2,no section '## cells removed',\
	  $(call frozen_except,tests/cases/eco_frozen/no_removed_section.txt,$(HOLD_CONFIG)) --check)
	awk '/^    "_/ && !dropped { dropped = 1; next } { print }' $(HOLD_CONFIG) > $(HOLD_DIR)/logs/frozen_dropped.toml
	$(call expect_failure,frozen_except_dropped,1,differs from,\
	  $(call frozen_except,$(HOLD_DIR)/reports/eco_patch.txt,$(HOLD_DIR)/logs/frozen_dropped.toml) --check)

# ECO patch stage (eco_1_patch)
# The endpoints whose function changed come from a comparison of the routed
# 1.0 netlist with the patched synthesis, and their cones are copied into the
# routed 1.0 database. The 1.0 files are hashed, not made: their rules would
# rebuild 1.0 whenever a flow script is added.
PATCH_START_DIR := build/seam_aligner
PATCH_WORK := $(HOLD_DIR)/logs/eco_1_endpoints
PATCH_ENDPOINTS := $(HOLD_DIR)/reports/eco_endpoints.txt
PATCH_CONES := $(HOLD_DIR)/reports/eco_cones.txt
PATCH_CASES := tests/cases/eco_patch
PATCH_SCRIPTS := scripts/eco_netlist.py scripts/eco_endpoints.py scripts/eco_cones.py

.PHONY: hold-endpoints hold-patch hold-patch-equiv check-eco-patch-bad

$(HOLD_DIR)/logs/eco_1_endpoints.inputs: $(HOLD_DIR)/1_synth.v FORCE
	$(call hash_inputs,$(PATCH_START_DIR)/final.v $< $(PATCH_SCRIPTS) tools/eco_equiv.mk $(ECO_EQUIV_JOB) $(ECO_EQUIV_PATTERNS))

$(PATCH_ENDPOINTS): $(HOLD_DIR)/logs/eco_1_endpoints.inputs
	$(call eco_changed_endpoints,$(PATCH_START_DIR)/final.v,$(HOLD_DIR)/1_synth.v,$(PATCH_WORK),$@)

$(PATCH_CONES): $(PATCH_ENDPOINTS)
	python3 scripts/eco_cones.py --database $(PATCH_START_DIR)/final.v --patched $(HOLD_DIR)/1_synth.v \
	  --endpoints $< --liberty $(EQUIV_LIBS) --out $@

$(HOLD_DIR)/logs/eco_1_patch.inputs: $(PATCH_CONES) FORCE
	$(call hash_inputs,$(PATCH_START_DIR)/10_final.odb $< flow/stages/eco_1_patch.tcl $(FLOW_SCRIPTS) $(ECO_LIB_SCRIPTS) $(SDC_FILE))

$(HOLD_DIR)/eco_1_patch.odb: private BUILD_DIR = $(HOLD_DIR)
$(HOLD_DIR)/eco_1_patch.odb: $(HOLD_DIR)/logs/eco_1_patch.inputs
	ECO_START_DB=$(PATCH_START_DIR)/10_final.odb ECO_CONES=$(PATCH_CONES) $(call run_stage,eco_1_patch)
	@grep "^eco:" $(HOLD_DIR)/logs/eco_1_patch.log

hold-endpoints: $(PATCH_ENDPOINTS)
hold-patch: $(HOLD_DIR)/eco_1_patch.odb

# The patched database's netlist against the patched RTL, in functional
# mode. The check runs in a folder of its own that holds the synthesis
# stages as hints, linked rather than copied.
PATCH_EQUIV_DIR := $(HOLD_DIR)/eco_1_patch.equiv

hold-patch-equiv: private RTL_FILES = $(HOLD_RTL_FILES)
hold-patch-equiv: $(HOLD_DIR)/eco_1_patch.odb
	rm -rf $(PATCH_EQUIV_DIR) && mkdir -p $(PATCH_EQUIV_DIR)
	cp -al $(HOLD_DIR)/1_synth_stages $(PATCH_EQUIV_DIR)/1_synth_stages
	$(call check_equivalence,$(HOLD_DIR)/eco_1_patch.v,$(PATCH_EQUIV_DIR))

# Bad cases: round logs with an unparsed line and with an undecided verdict,
# an endpoint list with an unparsed line, a patch whose cone reads a net that
# the database lacks, and a 1.0 cell moved by one site.
check-eco-patch-bad: private BUILD_DIR = $(HOLD_DIR)
check-eco-patch-bad:
	@mkdir -p $(HOLD_DIR)/logs
	$(call expect_failure,eco_1_bad_unparsed,2,unparsed line,\
	  python3 scripts/eco_endpoints.py parse --points $(PATCH_CASES)/points.json --folder tools/eco_equiv_logs/unparsed \
	  --patterns $(ECO_EQUIV_PATTERNS) --out /dev/null)
	$(call expect_failure,eco_1_bad_undecided,2,undecided,\
	  python3 scripts/eco_endpoints.py parse --points $(PATCH_CASES)/points.json --folder tools/eco_equiv_logs/undecided \
	  --patterns $(ECO_EQUIV_PATTERNS) --out /dev/null)
	$(call expect_failure,eco_1_bad_endpoints,2,unparsed line,\
	  python3 scripts/eco_cones.py --database $(PATCH_START_DIR)/final.v --patched $(HOLD_DIR)/1_synth.v \
	  --endpoints $(PATCH_CASES)/endpoints_unparsed.txt --liberty $(EQUIV_LIBS) --out /dev/null)
	$(call expect_failure,eco_1_bad_net,1,not in the database,\
	  ECO_START_DB=$(PATCH_START_DIR)/10_final.odb ECO_CONES=$(PATCH_CASES)/cones_missing_net.txt \
	  BUILD_DIR=$(HOLD_DIR)/logs/eco_1_bad_net $(call run_layout_script,flow/stages/eco_1_patch.tcl))
	$(call expect_failure,eco_1_bad_moved,1,1 cells of 1.0 moved,\
	  ECO_START_DB=$(PATCH_START_DIR)/10_final.odb $(call run_layout_script,$(PATCH_CASES)/moved_cell.tcl))

# ECO spares and scan stage (eco_2_spares)
# The stage runs in HOLD_DIR on the patched database and the patch's list of
# new cells. The spare distance check reads the final DEF of the seam hold
# layout (SPARES_DEF=$(HOLD_DIR)/eco_2_spares.def before it exists), then
# its bad cases, each with the exit code and the message it must give.
ECO_SPARES_INPUTS = $(HOLD_DIR)/eco_1_patch.odb $(HOLD_DIR)/reports/eco_new_cells.txt \
	flow/stages/eco_2_spares.tcl $(FLOW_SCRIPTS) $(ECO_LIB_SCRIPTS) $(SDC_FILE)

$(HOLD_DIR)/.eco_2_spares.inputs: private BUILD_DIR = $(HOLD_DIR)
$(HOLD_DIR)/.eco_2_spares.inputs: $(HOLD_DIR)/eco_1_patch.odb FORCE
	$(call hash_inputs,$(ECO_SPARES_INPUTS))

$(HOLD_DIR)/eco_2_spares.odb: private BUILD_DIR = $(HOLD_DIR)
$(HOLD_DIR)/eco_2_spares.odb: $(HOLD_DIR)/.eco_2_spares.inputs
	$(call run_stage,eco_2_spares)

SPARES_DEF ?= $(HOLD_DIR)/10_final.def
SPARES_MAX_UM ?= 30
SPARE_CASES := tests/cases/spare_distance
spare_distance = python3 scripts/spare_distance.py $(addprefix --lef ,$(CELL_LEF)) --max-um $(SPARES_MAX_UM)

.PHONY: check-spares check-spares-bad

check-spares:
	@test -f $(SPARES_DEF) || { echo "check-spares: no DEF $(SPARES_DEF)"; exit 1; }
	@mkdir -p $(HOLD_DIR)/reports
	$(spare_distance) --def $(SPARES_DEF) --report $(HOLD_DIR)/reports/spare_distance.txt
	$(MAKE) --no-print-directory check-spares-bad

# The spare stage must stop on each bad case, run in a folder of its own
# under HOLD_DIR/logs with the message it must give: the patch's list of new
# cells without line_held, a flop on no chain; a 1.0 cell left unplaced half
# a site off the grid, which the legaliser moves; and 100 flops of chain 5
# stitched into chain 6, so that the lengths differ by far more than 5%. The
# last two copy the patched database with a script of tests/cases/spare_stage.
SPARES_STAGE_BAD := $(HOLD_DIR)/logs/eco_2_unlisted
SPARES_STAGE_MOVED := $(HOLD_DIR)/logs/eco_2_moved
SPARES_STAGE_CHAINS := $(HOLD_DIR)/logs/eco_2_chain_lengths
SPARES_STAGE_CASES := tests/cases/spare_stage

# $(1) the case's folder, $(2) the message, $(3) what the case holds
define spares_stage_case
	@if BUILD_DIR=$(1) $(PNR) -log $(1)/logs/eco_2_spares.log flow/stages/eco_2_spares.tcl \
	    > /dev/null 2>&1; then echo "eco_2_spares passed $(3)"; exit 1; fi
	@grep "$(2)" $(1)/logs/eco_2_spares.log || { tail -5 $(1)/logs/eco_2_spares.log; exit 1; }
	@echo "eco_2_spares rejects $(3), as it must"
endef

# $(1) the case's folder, $(2) the script that writes its patched database
define spares_stage_copy
	@rm -rf $(1) && mkdir -p $(1)/reports $(1)/logs
	cp $(HOLD_DIR)/reports/eco_new_cells.txt $(1)/reports/eco_new_cells.txt
	BUILD_DIR=$(1) SPARE_CASE_SOURCE=$(HOLD_DIR)/eco_1_patch.odb $(call run_layout_script,$(2)) > $(1)/logs/case.log 2>&1 \
	  || { tail -5 $(1)/logs/case.log; exit 1; }
	@grep "^spare case:" $(1)/logs/case.log
endef

.PHONY: check-spares-stage-bad
check-spares-stage-bad: $(HOLD_DIR)/eco_1_patch.odb
	@rm -rf $(SPARES_STAGE_BAD) && mkdir -p $(SPARES_STAGE_BAD)/reports $(SPARES_STAGE_BAD)/logs
	ln -s $(realpath $(HOLD_DIR)/eco_1_patch.odb) $(SPARES_STAGE_BAD)/eco_1_patch.odb
	grep -v 'line_held' $(HOLD_DIR)/reports/eco_new_cells.txt > $(SPARES_STAGE_BAD)/reports/eco_new_cells.txt
	$(call spares_stage_case,$(SPARES_STAGE_BAD),line_held.* is on no chain and not in,an unlisted new flop)
	$(call spares_stage_copy,$(SPARES_STAGE_MOVED),$(SPARES_STAGE_CASES)/moved_cell.tcl)
	$(call spares_stage_case,$(SPARES_STAGE_MOVED),_088077_ moved,a moved cell of the patched database)
	@grep "1 cells of the patched database moved" $(SPARES_STAGE_MOVED)/logs/eco_2_spares.log
	$(call spares_stage_copy,$(SPARES_STAGE_CHAINS),$(SPARES_STAGE_CASES)/long_chain.tcl)
	$(call spares_stage_case,$(SPARES_STAGE_CHAINS),chain lengths .* differ by more than 5%,chains 5 and 6 restitched to 1684 and 1884 flops)

check-spares-bad:
	@mkdir -p $(HOLD_DIR)/logs
	@for case in too_far:1 no_spares:2 unparsed:2; do \
	  name=$${case%:*}; code=$${case#*:}; log=$(HOLD_DIR)/logs/eco_2_spare_distance_$$name.log; \
	  $(spare_distance) --def $(SPARE_CASES)/$$name.def > $$log 2>&1; status=$$?; \
	  if [ $$status -ne $$code ]; then cat $$log; echo "spare_distance: exit $$status on $$name.def, where $$code was expected"; exit 1; fi; \
	  while read -r line; do \
	    grep -qxF -- "$$line" $$log || { cat $$log; echo "spare_distance: no '$$line' for $$name.def"; exit 1; }; \
	  done < $(SPARE_CASES)/$$name.expect; \
	  cat $(SPARE_CASES)/$$name.expect; echo "spare_distance rejects $$name.def with exit $$code, as it must"; \
	done

# ECO repair, route, hold, fill, final stages and the views of 1.1
# Each stage checks its cells against a reference of the 1.0 routed block.
# The reference's stamp hashes that database without naming it as a
# prerequisite, so that make never looks at the 1.0 stages from here. The
# final database, GDS and views come from the 1.0 rules in a make of their
# own on the ECO's folder, with the fill database under the name that
# 10_final.tcl loads and -o on it.
ECO_BASE_DB := build/$(BLOCK)/10_final.odb
ECO_STAGES := eco_3_repair eco_4_route eco_5_hold eco_6_fill
ECO_SCRIPTS := $(FLOW_SCRIPTS) $(ECO_LIB_SCRIPTS) $(SDC_FILE)
ECO_CASES := tests/cases/eco_checks
ECO_VIEWS := $(BLOCK).lef $(BLOCK)_SS.lib $(BLOCK)_TT.lib $(BLOCK)_FF.lib $(BLOCK)_func.sdc $(BLOCK)_shift.sdc \
	$(BLOCK)_bist.sdc
HOLD_LAYOUT_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(HOLD_DIR) -o $(HOLD_DIR)/9_fill.odb

define eco_hash
	@mkdir -p $(HOLD_DIR)/logs $(HOLD_DIR)/reports
	@sha256sum $(1) | sha256sum > $@.new.$(stamp_id)
	@if cmp -s $@.new.$(stamp_id) $@; then rm $@.new.$(stamp_id); else mv $@.new.$(stamp_id) $@; fi
endef

define run_eco_script
BUILD_DIR=$(HOLD_DIR) $(PNR) -log $(HOLD_DIR)/logs/$(1).log flow/stages/$(1).tcl > /dev/null \
	  || { tail -20 $(HOLD_DIR)/logs/$(1).log; exit 1; }
endef

$(HOLD_DIR)/.eco_reference.inputs: FORCE
	$(call eco_hash,$(ECO_BASE_DB) flow/stages/eco_reference.tcl $(ECO_SCRIPTS))

$(HOLD_DIR)/eco_reference.txt: $(HOLD_DIR)/.eco_reference.inputs
	ECO_BASE_DB=$(ECO_BASE_DB) $(call run_eco_script,eco_reference)

define eco_stage
$(HOLD_DIR)/.$(1).inputs: $(HOLD_DIR)/$(2).odb $(HOLD_DIR)/eco_reference.txt FORCE
	$$(call eco_hash,$(HOLD_DIR)/$(2).odb $(HOLD_DIR)/eco_reference.txt flow/stages/$(1).tcl $(ECO_SCRIPTS))

$(HOLD_DIR)/$(1).odb: $(HOLD_DIR)/.$(1).inputs
	$$(call run_eco_script,$(1))
endef

$(eval $(call eco_stage,eco_3_repair,eco_2_spares))
$(eval $(call eco_stage,eco_4_route,eco_3_repair))
$(eval $(call eco_stage,eco_5_hold,eco_4_route))
$(eval $(call eco_stage,eco_6_fill,eco_5_hold))

$(HOLD_DIR)/reports/eco_final.record: $(HOLD_DIR)/10_final.odb $(HOLD_DIR)/eco_reference.txt flow/stages/eco_final.tcl \
	  $(ECO_SCRIPTS)
	$(call run_eco_script,eco_final)

# $(1) case, $(2) the files that eco_check.tcl reads, as its environment
define eco_bad_case
	@log=$(HOLD_DIR)/logs/eco_check_$(1).log; \
	  if BUILD_DIR=$(HOLD_DIR) $(2) $(PNR) -log $$log flow/stages/eco_check.tcl > /dev/null 2>&1; then \
	    echo "eco_check passed the bad case $(1)"; exit 1; \
	  fi; \
	  text="$$(sed -n 's/^$(1) //p' $(ECO_CASES)/expect.txt)"; \
	  test -n "$$text" || { echo "eco_check: no message for $(1) in $(ECO_CASES)/expect.txt"; exit 1; }; \
	  grep -F -- "$$text" $$log | head -1 | grep . || { tail -5 $$log; echo "eco_check failed $(1) without '$$text'"; exit 1; }; \
	  echo "eco_check rejects $(1), as it must"

endef

.PHONY: hold-final hold-handoff hold-checks-bad
hold-final:
	$(MAKE) --no-print-directory BUILD_DIR=build/$(BLOCK) build/$(BLOCK)/10_final.odb
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory $(HOLD_DIR)/eco_6_fill.odb || exit 1; \
	  cmp -s $(HOLD_DIR)/eco_6_fill.odb $(HOLD_DIR)/9_fill.odb || cp $(HOLD_DIR)/eco_6_fill.odb $(HOLD_DIR)/9_fill.odb; \
	  $(HOLD_LAYOUT_MAKE) $(HOLD_DIR)/10_final.odb || exit 1; \
	  $(MAKE) --no-print-directory $(HOLD_DIR)/reports/eco_final.record || exit 1; \
	  $(HOLD_LAYOUT_MAKE) final || exit 1; \
	  echo "hold-final: $$(($$(date +%s) - $$start)) s from the 1.0 database to the 1.1 GDS, stages up to date not counted"
	$(HOLD_LAYOUT_MAKE) views
	$(MAKE) --no-print-directory hold-checks-bad
	@printf "%-13s %6s %6s %8s %7s %9s %8s %9s %8s %7s\n" stage added removed rerouted nets setup_SS hold_SS \
	  setup_FF hold_FF wall_s
	@grep -hv '^#' $(foreach stage,$(ECO_STAGES) eco_final,$(HOLD_DIR)/reports/$(stage).record)

hold-checks-bad:
	$(call eco_bad_case,moved_cell,ECO_CHECK_DB=$(HOLD_DIR)/10_final.odb ECO_CHECK_REFERENCE=$(ECO_CASES)/moved_cell.txt)
	$(call eco_bad_case,unparsed,ECO_CHECK_REFERENCE=$(ECO_CASES)/unparsed.txt)
	$(call eco_bad_case,route_violations,ECO_CHECK_ROUTE_REPORT=$(ECO_CASES)/route_violations.rpt)
	$(call eco_bad_case,route_unparsed,ECO_CHECK_ROUTE_REPORT=$(ECO_CASES)/route_unparsed.rpt)
	$(call eco_bad_case,route_missing,ECO_CHECK_ROUTE_REPORT=$(ECO_CASES)/route_missing.rpt)
	$(call eco_bad_case,hold_margin,ECO_CHECK_DB=$(HOLD_DIR)/10_final.odb ECO_CHECK_SPEF=$(HOLD_DIR)/final.spef \
	  ECO_CHECK_HOLD_MARGIN=20)

hold-handoff: hold-final
	mkdir -p handoff/1.1
	cp $(addprefix $(HOLD_DIR)/views/,$(ECO_VIEWS)) handoff/1.1/

# Timing of the ECO's cells for the run record: the cells that 1.1 adds to
# the 1.0 layout, then for func at SS and FF the ten worst paths through them
# and the paths from the sampled hold bit, on the parasitics given (sign-off's
# by default). Each bad case must fail with its own message.
HOLD_TIMING_DIR ?= $(HOLD_DIR)/reports/eco_timing
HOLD_TIMING_SIGNOFF ?= $(SIGNOFF_HOLD_OUT)
HOLD_TIMING_CASES := tests/cases/eco_timing
eco_timing = ECO_DB=$(HOLD_DIR)/10_final.odb ECO_SPEF=$(2) ECO_MODE=func ECO_CORNER=$(1) ECO_CELLS=$(3) \
	ECO_REPORT=$(4) $(call run_layout_script,scripts/eco_timing.tcl)

.PHONY: hold-timing-report
hold-timing-report:
	@mkdir -p $(HOLD_TIMING_DIR)
	python3 scripts/eco_added_cells.py --start build/$(BLOCK)/10_final.def --final $(HOLD_DIR)/10_final.def \
	  --out $(HOLD_TIMING_DIR)/added_cells.txt
	for corner in SS FF; do \
	  $(call eco_timing,$$corner,$(HOLD_TIMING_SIGNOFF)/parasitics/$$corner.spef,$(HOLD_TIMING_DIR)/added_cells.txt,$(HOLD_TIMING_DIR)/func_$$corner.txt) \
	    > $(HOLD_TIMING_DIR)/func_$$corner.log 2>&1 || { tail -5 $(HOLD_TIMING_DIR)/func_$$corner.log; exit 1; }; \
	  head -4 $(HOLD_TIMING_DIR)/func_$$corner.txt; \
	done
	@if python3 scripts/eco_added_cells.py --start build/$(BLOCK)/10_final.def --final $(HOLD_TIMING_CASES)/no_end.def \
	    --out $(HOLD_TIMING_DIR)/bad.txt > $(HOLD_TIMING_DIR)/bad_def.log 2>&1; then \
	  echo "eco_added_cells passed a DEF without the end of its components"; exit 1; fi
	@grep "no complete COMPONENTS section" $(HOLD_TIMING_DIR)/bad_def.log
	@if $(call eco_timing,SS,$(HOLD_TIMING_SIGNOFF)/parasitics/SS.spef,$(HOLD_TIMING_CASES)/unknown_cell.txt,$(HOLD_TIMING_DIR)/bad.txt) \
	    > $(HOLD_TIMING_DIR)/bad_cell.log 2>&1; then \
	  echo "eco_timing passed a list with a cell that the layout lacks"; exit 1; fi
	@grep "no_such_cell is not in the layout" $(HOLD_TIMING_DIR)/bad_cell.log
	@echo "hold-timing-report: both bad cases are rejected"

# Picture of the 1.1 layout with the ECO's cells in red and the spares in blue
.PHONY: hold-picture
hold-picture:
	python3 scripts/eco_picture.py --start build/$(BLOCK)/10_final.def --final $(HOLD_DIR)/10_final.def \
	  --lef $(CELL_LEF) --png doc/images/eco_1.1.png --width 1200

# Layout picture for the README, from the final DEF with fill, all metal hidden
picture: $(BUILD_DIR)/10_final.def
	QT_QPA_PLATFORM=offscreen LAYOUT_WIDTH=1600 LAYOUT_DEF=$< LAYOUT_PNG=$(BUILD_DIR)/layout.png \
	  LAYOUT_HIDE="M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 Pad" \
	  openroad -exit -no_splash -threads 1 scripts/layout_picture.tcl > $(BUILD_DIR)/logs/picture.log 2>&1
	convert $(BUILD_DIR)/layout.png -resize 720x doc/images/layout.png

# Hold cells by class, global routing congestion and routed wire of the
# routed block, then the bad cases of the readers, each of which must fail.
# The target only reads the stage databases and never rebuilds the layout.
HOLD_REPORTS ?= $(BUILD_DIR)/reports/closure
HOLD_STAGES := 5_detail_place 6_cts 7_global_route 9_hold_eco
HOLD_CASES := tests/cases/closure
HOLD_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
hold_log = $(HOLD_REPORTS)/$(1).log 2>&1 || { tail -5 $(HOLD_REPORTS)/$(1).log; exit 1; }

.PHONY: closure-hold
closure-hold: $(BUILD_DIR)/10_final.def $(BUILD_DIR)/final.spef
	@mkdir -p $(HOLD_REPORTS)
	HOLD_DB=$(BUILD_DIR)/10_final.odb HOLD_PARASITICS=$(BUILD_DIR)/final.spef HOLD_TABLE=$(HOLD_REPORTS)/hold_cells.tsv \
	  $(call run_layout_script,scripts/hold_cells.tcl) > $(call hold_log,hold_cells)
	HOLD_DB=$(BUILD_DIR)/10_final.odb HOLD_ENDS=$(HOLD_REPORTS)/hold_ends.tsv \
	  $(call run_layout_script,scripts/hold_without_cells.tcl) > $(call hold_log,hold_without_cells)
	for stage in $(HOLD_STAGES); do \
	  HOLD_DB=$(BUILD_DIR)/$$stage.odb HOLD_NAMES=$(HOLD_REPORTS)/hold_names_$$stage.txt \
	    $(call run_layout_script,scripts/hold_cell_names.tcl) > $(call hold_log,hold_names_$$stage); \
	done
	python3 scripts/hold_classes.py --cells $(HOLD_REPORTS)/hold_cells.tsv --ends $(HOLD_REPORTS)/hold_ends.tsv \
	  $(foreach stage,$(HOLD_STAGES),--stage $(stage)=$(HOLD_REPORTS)/hold_names_$(stage).txt) \
	  --out $(HOLD_REPORTS)/hold_classes.txt
	CONGESTION_DB=$(BUILD_DIR)/7_global_route.odb CONGESTION_GRID=$(HOLD_REPORTS)/congestion_grid.txt \
	  $(call run_layout_script,scripts/congestion_grid.tcl) > $(call hold_log,congestion_grid)
	python3 scripts/congestion_map.py --grid $(HOLD_REPORTS)/congestion_grid.txt --out $(HOLD_REPORTS)/congestion.txt \
	  --png doc/images/congestion.png
	python3 scripts/wire_by_layer.py --def $(BUILD_DIR)/10_final.def --tech-lef $(HOLD_TECH_LEF) \
	  --out $(HOLD_REPORTS)/wire_by_layer.txt
	@for case in "hold_classes.py --cells $(HOLD_CASES)/hold_cells_missing.tsv" \
	    "congestion_map.py --grid $(HOLD_CASES)/grid_short.txt" \
	    "wire_by_layer.py --def $(HOLD_CASES)/route_unparsed.def --tech-lef $(HOLD_TECH_LEF)"; do \
	  if python3 scripts/$$case --out $(HOLD_REPORTS)/hold_bad_case.txt > $(HOLD_REPORTS)/hold_bad_case.log 2>&1; then \
	    echo "closure-hold: scripts/$$case passed a bad case"; exit 1; \
	  fi; \
	  grep "^ERROR" $(HOLD_REPORTS)/hold_bad_case.log || { cat $(HOLD_REPORTS)/hold_bad_case.log; exit 1; }; \
	  echo "closure-hold: scripts/$${case%% *} rejects its bad case, as it must"; \
	done

# Closure timing of the routed block, one session for each mode and corner,
# then the tables. CLOSURE_BEFORE names the build folder of an earlier layout
# for the before and after of the worst paths, and CLOSURE_SIGNOFF a sign-off
# run whose worst slacks and parasitics are compared. Each bad case must fail
# with its own message.
CLOSURE_DIR ?= $(BUILD_DIR)/reports/closure
CLOSURE_BEFORE ?=
CLOSURE_SIGNOFF ?=
CLOSURE_CASES := $(sort $(wildcard tests/cases/closure_timing/*/))

closure_session = CLOSURE_LABEL=$(1) CLOSURE_MODE=$(2) CLOSURE_CORNER=$(3) CLOSURE_DB=$(4)/10_final.odb \
	CLOSURE_SPEF=$(5) CLOSURE_SECTIONS="$(6)" CLOSURE_RECORDS=$(7).tsv \
	$(call run_layout_script,scripts/closure_timing.tcl) > $(7).log 2>&1
closure_records = CLOSURE_ENDPOINTS=$(CLOSURE_DIR)/records/after_func_SS.tsv \
	$(call closure_session,$(1),$(2),$(3),$(4),$(5),$(6),$(CLOSURE_DIR)/records/$(1)_$(2)_$(3)) \
	|| { grep "^Error" $(CLOSURE_DIR)/records/$(1)_$(2)_$(3).log; exit 1; }

.PHONY: closure-timing
closure-timing: $(BUILD_DIR)/final.spef
	@rm -rf $(CLOSURE_DIR)/records $(CLOSURE_DIR)/cases && mkdir -p $(CLOSURE_DIR)/records $(CLOSURE_DIR)/cases
	$(call closure_records,after,func,SS,$(BUILD_DIR),$<,macros receiver classes worst)
	$(call closure_records,after,func,FF,$(BUILD_DIR),$<,macros receiver classes)
	for mode in shift bist; do for corner in SS FF; do \
	  $(call closure_records,after,$${mode},$${corner},$(BUILD_DIR),$<,classes); done; done
	$(if $(CLOSURE_BEFORE),$(call closure_records,before,func,SS,$(CLOSURE_BEFORE),$(CLOSURE_BEFORE)/final.spef,endpoints))
	$(if $(CLOSURE_SIGNOFF),for mode in func shift bist; do for corner in SS FF; do \
	  $(call closure_records,signoff_spef,$${mode},$${corner},$(BUILD_DIR),$(CLOSURE_SIGNOFF)/parasitics/$${corner}.spef,classes); \
	  done; done)
	python3 scripts/closure_tables.py --records $(CLOSURE_DIR)/records --out $(CLOSURE_DIR) \
	  $(if $(CLOSURE_SIGNOFF),--signoff $(CLOSURE_SIGNOFF)/report.json)
	@test -n "$(CLOSURE_CASES)" || { echo "closure-timing: no bad cases in tests/cases/closure_timing"; exit 1; }
	@for case in $(CLOSURE_CASES); do \
	  log=$(CLOSURE_DIR)/cases/$$(basename $$case).log; \
	  if python3 scripts/closure_tables.py --records $$case > $$log 2>&1; then \
	    echo "closure_tables passed the bad case $$case"; exit 1; \
	  fi; \
	  grep -qF -f $$case/expect.txt $$log || { echo "closure_tables failed $$case without its message"; cat $$log; exit 1; }; \
	  cat $$log; echo "closure_tables rejects $$case, as it must"; \
	done
	@if CLOSURE_ENDPOINTS=tests/cases/closure_timing/unknown_endpoint.tsv $(call closure_session,case,func,SS,$(BUILD_DIR),$<,endpoints,$(CLOSURE_DIR)/cases/unknown_endpoint); then \
	  echo "closure_timing passed the bad case unknown_endpoint.tsv"; exit 1; \
	fi; \
	grep "^Error.*not found" $(CLOSURE_DIR)/cases/unknown_endpoint.log \
	  || { echo "closure_timing failed unknown_endpoint.tsv without its message"; exit 1; }; \
	echo "closure_timing rejects unknown_endpoint.tsv, as it must"

# Picture of the units on the placed block, then the bad cases of its checks,
# each of which must fail with its own message
UNIT_PICTURE_DIR ?= $(BUILD_DIR)/reports/unit_picture
UNIT_PICTURE_CASES := $(sort $(wildcard tests/cases/unit_picture/*))

.PHONY: unit-picture
unit-picture: $(BUILD_DIR)/10_final.def scripts/unit_picture.py
	@mkdir -p $(UNIT_PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/unit_picture.py --def $< --lef $(CELL_LEF) \
	  --png doc/images/units.png > $(UNIT_PICTURE_DIR)/unit_picture.log 2>&1 \
	  || { cat $(UNIT_PICTURE_DIR)/unit_picture.log; exit 1; }
	@cat $(UNIT_PICTURE_DIR)/unit_picture.log
	@test -n "$(UNIT_PICTURE_CASES)" || { echo "unit-picture: no bad cases in tests/cases/unit_picture"; exit 1; }
	@for case in $(UNIT_PICTURE_CASES); do \
	  name=$$(basename $$case); log=$(UNIT_PICTURE_DIR)/$$name.log; \
	  if $(PYTHON_EXE) scripts/unit_picture.py --def $$case/10_final.def --lef $(CELL_LEF) \
	      --png $(UNIT_PICTURE_DIR)/$$name.png > $$log 2>&1; then \
	    echo "unit_picture passed the bad case $$case"; exit 1; \
	  fi; \
	  if ! grep -qF -f $$case/expect.txt $$log; then \
	    echo "unit_picture failed $$case without the expected message: $$(cat $$case/expect.txt)"; exit 1; \
	  fi; \
	  grep -F -f $$case/expect.txt $$log | head -1; \
	  echo "unit_picture rejects $$case, as it must"; \
	done

# Release 1.2, gain-only hold
# The patches in eco/gain_hold/ apply after those of eco/seam_hold/ to a copy
# of the release 1.0 sources under build/gain_hold/src. The routed 1.1 layout
# is the start, and the ECO changes only its metal and via layers.
GAIN_DIR := build/gain_hold
GAIN_SRC := $(GAIN_DIR)/src
GAIN_PATCHES := $(sort $(wildcard eco/gain_hold/*.patch))
GAIN_RTL_FILES = $(sort $(wildcard $(GAIN_SRC)/rtl/*.v))

.PHONY: gain-sources gain-synth gain-endpoints

$(GAIN_SRC)/.inputs: FORCE
	@mkdir -p $(GAIN_SRC)
	@find $(HOLD_COPIED) -type f | LC_ALL=C sort | xargs sha256sum | cat - $(HOLD_PATCHES) $(GAIN_PATCHES) | sha256sum > $@.new.$(stamp_id)
	@if cmp -s $@.new.$(stamp_id) $@; then rm $@.new.$(stamp_id); else mv $@.new.$(stamp_id) $@; fi

$(GAIN_SRC)/.done: $(GAIN_SRC)/.inputs $(HOLD_PATCHES) $(GAIN_PATCHES)
	find $(GAIN_SRC) -mindepth 1 -maxdepth 1 ! -name .inputs -exec rm -rf {} +
	mkdir -p $(GAIN_SRC)/tests
	cp -r rtl tb model design.json $(GAIN_SRC)/
	cp -r tests/cases $(GAIN_SRC)/tests/
	for patch in $(HOLD_PATCHES) $(GAIN_PATCHES); do \
	  patch -d $(GAIN_SRC) -p1 --quiet --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	touch $@

gain-sources: $(GAIN_SRC)/.done

# Synthesis of the 1.2 RTL: files.synth of the gain configuration, and the
# netlist that the endpoint comparison reads
$(GAIN_DIR)/.1_synth.inputs: $(GAIN_SRC)/.done FORCE
	@mkdir -p $(GAIN_DIR)/logs $(GAIN_DIR)/reports
	@sha256sum $(GAIN_RTL_FILES) tools/synth.tcl $(SDC_FILE) | sha256sum > $@.new.$(stamp_id)
	@if cmp -s $@.new.$(stamp_id) $@; then rm $@.new.$(stamp_id); else mv $@.new.$(stamp_id) $@; fi

$(GAIN_DIR)/1_synth.v: $(GAIN_DIR)/.1_synth.inputs
	$(call run_synth,$(GAIN_DIR),$(GAIN_RTL_FILES))

gain-synth: $(GAIN_DIR)/1_synth.v

# Changed endpoints: the routed 1.1 netlist against the 1.2 synthesis, cut at
# every register, clock gate and macro, as for release 1.1
GAIN_START_DIR := $(HOLD_DIR)
GAIN_ENDPOINTS := $(GAIN_DIR)/reports/eco_endpoints.txt

$(GAIN_DIR)/logs/eco_endpoints.inputs: $(GAIN_DIR)/1_synth.v FORCE
	$(call hash_inputs,$(GAIN_START_DIR)/final.v $< $(PATCH_SCRIPTS) tools/eco_equiv.mk $(ECO_EQUIV_JOB) $(ECO_EQUIV_PATTERNS))

$(GAIN_ENDPOINTS): private BUILD_DIR = $(GAIN_DIR)
$(GAIN_ENDPOINTS): $(GAIN_DIR)/logs/eco_endpoints.inputs
	$(call eco_changed_endpoints,$(GAIN_START_DIR)/final.v,$(GAIN_DIR)/1_synth.v,$(GAIN_DIR)/logs/eco_endpoints,$@,--spare "spare_*")

gain-endpoints: $(GAIN_ENDPOINTS)

# The patch on spare cells (eco12_* nets), mapped from eco/gain_hold/patch.txt
# onto the nearest free spares of the routed 1.1 netlist
GAIN_PATCH := eco/gain_hold/patch.txt
GAIN_EDITS := $(GAIN_DIR)/reports/gain_edits.txt
GAIN_PATCH_REPORT := $(GAIN_DIR)/reports/gain_patch.txt

.PHONY: gain-patch gain-patch-equiv
$(GAIN_EDITS): $(GAIN_PATCH) $(GAIN_ENDPOINTS) scripts/gain_patch.py scripts/eco_netlist.py
	python3 scripts/gain_patch.py --patch $(GAIN_PATCH) --netlist $(GAIN_START_DIR)/final.v \
	  --def $(GAIN_START_DIR)/10_final.def --endpoints $(GAIN_ENDPOINTS) --edits $@ --report $(GAIN_PATCH_REPORT)

gain-patch: $(GAIN_EDITS)

# Proof of the patched netlist against the 1.2 RTL in functional mode. The
# spare flops that hold the two new registers take those registers' names in
# the copy under proof, as the patch report pairs them. GAIN_PROOF_NETLIST
# is the 1.1 netlist with the edits applied, or the routed 1.2 netlist.
GAIN_PROOF_DIR := $(GAIN_DIR)/proof
GAIN_PROOF_NETLIST ?= $(GAIN_PROOF_DIR)/patched.v
gain_renames = $(shell sed -n '/^## registers on spare flops/,/^$$/{/^u_/p}' $(GAIN_PATCH_REPORT) | \
	awk '{printf " --rename \047%s=%s$$_DFFE_PP_\047", $$2, $$1}')

$(GAIN_PROOF_DIR)/patched.v: $(GAIN_EDITS) scripts/gain_netlist.py
	@mkdir -p $(GAIN_PROOF_DIR)
	python3 scripts/gain_netlist.py --netlist $(GAIN_START_DIR)/final.v --edits $(GAIN_EDITS) --out $@

gain-patch-equiv: private RTL_FILES = $(GAIN_RTL_FILES)
gain-patch-equiv: $(GAIN_EDITS) $(GAIN_PROOF_NETLIST)
	rm -rf $(GAIN_PROOF_DIR)/run && mkdir -p $(GAIN_PROOF_DIR)/run
	cp -al $(GAIN_DIR)/1_synth_stages $(GAIN_PROOF_DIR)/run/1_synth_stages
	python3 scripts/gain_netlist.py --netlist $(GAIN_PROOF_NETLIST) --edits /dev/null $(gain_renames) \
	  --out $(GAIN_PROOF_DIR)/run/named.v
	$(call check_equivalence,$(GAIN_PROOF_DIR)/run/named.v,$(GAIN_PROOF_DIR)/run)

# Release 1.2 metal-only routing: the edit list GAIN_EDITS applied to the
# routed 1.1 DEF. The new connections are routed on M2 to M5 in a scratch
# session that holds all other wiring, and spliced into the patched DEF. The
# router's checker then runs on 1.1 and on the spliced DEF in boxes around
# the changed wiring, and any violation that 1.1 lacks stops the stage.
GAIN_ROUTE_DIR ?= $(GAIN_DIR)/route
GAIN_ROUTE_THREADS := 4
GAIN_ROUTE_START := $(HOLD_DIR)/10_final.def
GAIN_ROUTE_CASES := tests/cases/metal_eco
metal_eco_text = python3 scripts/metal_eco_splice.py
metal_eco_prepare = $(metal_eco_text) prepare --def $(GAIN_ROUTE_START) --edits $(1) --lef $(CELL_LEF) \
	--out-def $(2)/patched.def --tasks $(2)/tasks.txt --state $(2)/state.json
# $(1) the DEF, $(2) the boxes, $(3) the checker report, $(4) the log
metal_eco_check = METAL_ECO_LEFS="$(CELL_LEF)" METAL_ECO_DEF=$(1) METAL_ECO_BOXES=$(2) METAL_ECO_CHECK=$(3) \
	  $(call run_layout_script,-log $(4) flow/eco/metal_eco.tcl) > /dev/null || { tail -5 $(4); exit 1; }

.PHONY: gain-route
gain-route:
ifneq ($(FLOW_THREADS),$(GAIN_ROUTE_THREADS))
	@$(MAKE) --no-print-directory FLOW_THREADS=$(GAIN_ROUTE_THREADS) $@
else
	@test -n "$(GAIN_EDITS)" || { echo "gain-route: give the edit list as GAIN_EDITS=FILE"; exit 1; }
	@mkdir -p $(GAIN_ROUTE_DIR)/logs $(GAIN_ROUTE_DIR)/bad
	@start=$$(date +%s); \
	  $(call metal_eco_prepare,$(GAIN_EDITS),$(GAIN_ROUTE_DIR)) || exit 1; \
	  METAL_ECO_LEFS="$(CELL_LEF)" METAL_ECO_DEF=$(GAIN_ROUTE_DIR)/patched.def METAL_ECO_TASKS=$(GAIN_ROUTE_DIR)/tasks.txt \
	  METAL_ECO_SCRATCH=$(GAIN_ROUTE_DIR)/scratch.def METAL_ECO_DRC=$(GAIN_ROUTE_DIR)/route_drc.rpt \
	  METAL_ECO_RESULT=$(GAIN_ROUTE_DIR)/route.txt \
	  $(call run_layout_script,-log $(GAIN_ROUTE_DIR)/logs/metal_eco.log flow/eco/metal_eco.tcl) > /dev/null \
	    || { tail -5 $(GAIN_ROUTE_DIR)/logs/metal_eco.log; exit 1; }; \
	  $(metal_eco_text) splice --base-def $(GAIN_ROUTE_DIR)/patched.def --scratch-def $(GAIN_ROUTE_DIR)/scratch.def \
	    --state $(GAIN_ROUTE_DIR)/state.json --lef $(CELL_LEF) --out-def $(GAIN_ROUTE_DIR)/10_final.def \
	    --report $(GAIN_ROUTE_DIR)/metal_eco.rpt \
	    --violations "$$(sed -n 's/^violations //p' $(GAIN_ROUTE_DIR)/route.txt)" \
	    --route-seconds "$$(sed -n 's/^route_seconds //p' $(GAIN_ROUTE_DIR)/route.txt)" || exit 1; \
	  $(metal_eco_text) boxes --old-def $(GAIN_ROUTE_START) --new-def $(GAIN_ROUTE_DIR)/10_final.def \
	    --out $(GAIN_ROUTE_DIR)/check_boxes.txt || exit 1; \
	  $(call metal_eco_check,$(GAIN_ROUTE_START),$(GAIN_ROUTE_DIR)/check_boxes.txt,$(GAIN_ROUTE_DIR)/check_1_1.rpt,$(GAIN_ROUTE_DIR)/logs/check_1_1.log); \
	  $(call metal_eco_check,$(GAIN_ROUTE_DIR)/10_final.def,$(GAIN_ROUTE_DIR)/check_boxes.txt,$(GAIN_ROUTE_DIR)/check_1_2.rpt,$(GAIN_ROUTE_DIR)/logs/check_1_2.log); \
	  $(metal_eco_text) judge --old-report $(GAIN_ROUTE_DIR)/check_1_1.rpt --new-report $(GAIN_ROUTE_DIR)/check_1_2.rpt \
	    --scratch-report $(GAIN_ROUTE_DIR)/route_drc.rpt --state $(GAIN_ROUTE_DIR)/state.json \
	    --report $(GAIN_ROUTE_DIR)/metal_eco.rpt || exit 1; \
	  echo "gain-route: $(GAIN_ROUTE_DIR)/10_final.def in $$(($$(date +%s) - $$start)) s"
	@# A piece laid onto its neighbour must fail the check
	@bad=$(GAIN_ROUTE_DIR)/bad; \
	  python3 $(GAIN_ROUTE_CASES)/move_piece.py --old-def $(GAIN_ROUTE_START) --new-def $(GAIN_ROUTE_DIR)/10_final.def \
	    --out-def $$bad/moved.def > $(GAIN_ROUTE_DIR)/logs/bad_moved.log 2>&1 || { cat $(GAIN_ROUTE_DIR)/logs/bad_moved.log; exit 1; }; \
	  $(metal_eco_text) boxes --old-def $(GAIN_ROUTE_START) --new-def $$bad/moved.def --out $$bad/check_boxes.txt \
	    >> $(GAIN_ROUTE_DIR)/logs/bad_moved.log || exit 1; \
	  $(call metal_eco_check,$(GAIN_ROUTE_START),$$bad/check_boxes.txt,$$bad/check_1_1.rpt,$$bad/check_1_1.log); \
	  $(call metal_eco_check,$$bad/moved.def,$$bad/check_boxes.txt,$$bad/check_1_2.rpt,$$bad/check_1_2.log); \
	  cp $(GAIN_ROUTE_DIR)/metal_eco.rpt $$bad/metal_eco.rpt; \
	  if $(metal_eco_text) judge --old-report $$bad/check_1_1.rpt --new-report $$bad/check_1_2.rpt \
	      --report $$bad/metal_eco.rpt >> $(GAIN_ROUTE_DIR)/logs/bad_moved.log 2>&1; then \
	    echo "metal_eco passed a piece moved onto its neighbour"; exit 1; fi; \
	  grep -q "violations in the merged layout that the routed block has not" $(GAIN_ROUTE_DIR)/logs/bad_moved.log \
	    || { cat $(GAIN_ROUTE_DIR)/logs/bad_moved.log; exit 1; }; \
	  echo "metal_eco rejects a piece moved onto its neighbour, as it must"
	@for case in unknown_instance unknown_pin unparsed; do \
	  log=$(GAIN_ROUTE_DIR)/logs/bad_$$case.log; \
	  if $(call metal_eco_prepare,$(GAIN_ROUTE_CASES)/$$case.txt,$(GAIN_ROUTE_DIR)/bad) > $$log 2>&1; then \
	    echo "metal_eco passed the bad edit list $$case"; exit 1; fi; \
	  text="$$(sed -n "s/^$$case //p" $(GAIN_ROUTE_CASES)/expect.txt)"; \
	  test -n "$$text" || { echo "metal_eco: no message for $$case in $(GAIN_ROUTE_CASES)/expect.txt"; exit 1; }; \
	  grep -qF -- "$$text" $$log || { cat $$log; echo "metal_eco failed $$case without '$$text'"; exit 1; }; \
	  echo "metal_eco rejects $$case, as it must"; \
	done
endif

# Release 1.2 vectors, checked as hold-cases-check does for 1.1: the patched
# model of build/gain_hold/src writes every scene and held case again, and a
# copy changed by each sed script of tests/cases/gain_cases must then fail.
GAIN_CASES_SCRATCH ?= $(GAIN_DIR)/cases_check
GAIN_BAD_CASES := tests/cases/gain_cases

# $(1) the folder of cases that must equal the model's
gain_cases_compare = names=$$(ls $(GAIN_CASES_SCRATCH)/cases); \
	  test -n "$$names" || { echo "gain-cases-check: no case written"; exit 1; }; \
	  for name in $$names; do \
	    diff -r $(GAIN_CASES_SCRATCH)/cases/$$name $(1)/$$name > $(GAIN_CASES_SCRATCH)/$$name.diff 2>&1 || { \
	      head -4 $(GAIN_CASES_SCRATCH)/$$name.diff; echo "gain-cases-check: $(1)/$$name differs from the model"; exit 1; }; \
	  done; \
	  for file in $$(grep -rlF -m1 --exclude-dir=hold_cases --exclude-dir=gain_cases "Generated by $(HOLD_GENERATOR)" $(1)); do \
	    name=$$(basename $$(dirname $$file)); \
	    test -d $(GAIN_CASES_SCRATCH)/cases/$$name || { echo "gain-cases-check: $$file is written by no scene or case"; exit 1; }; \
	  done; \
	  echo "gain-cases-check: $$(echo $$names | wc -w) folders of $(1) equal the model's"

.PHONY: gain-cases-check gain-cases-check-bad

gain-cases-check: $(GAIN_SRC)/.done
	rm -rf $(GAIN_CASES_SCRATCH)
	mkdir -p $(GAIN_CASES_SCRATCH)
	cp -r $(GAIN_SRC)/model $(GAIN_CASES_SCRATCH)/model
	cd $(GAIN_CASES_SCRATCH) && $(HOLD_GENERATOR) --output cases > generate.log
	@$(call gain_cases_compare,$(GAIN_SRC)/tests/cases)
	$(MAKE) --no-print-directory gain-cases-check-bad

gain-cases-check-bad:
	rm -rf $(GAIN_CASES_SCRATCH)/bad
	cp -r $(GAIN_SRC)/tests/cases $(GAIN_CASES_SCRATCH)/bad
	@scripts=$$(cd $(GAIN_BAD_CASES) && ls */*.sed); test -n "$$scripts" || { echo "gain-cases-check: no bad case"; exit 1; }; \
	  for script in $$scripts; do \
	    vectors=$(GAIN_CASES_SCRATCH)/bad/$${script%.sed}.hex; \
	    sed -i -f $(GAIN_BAD_CASES)/$$script $$vectors || exit 1; \
	    if cmp -s $$vectors $(GAIN_SRC)/tests/cases/$${script%.sed}.hex; then \
	      echo "gain-cases-check: $(GAIN_BAD_CASES)/$$script changed nothing"; exit 1; fi; \
	  done
	@if ( $(call gain_cases_compare,$(GAIN_CASES_SCRATCH)/bad) ) > $(GAIN_CASES_SCRATCH)/bad.log 2>&1; then \
	  cat $(GAIN_CASES_SCRATCH)/bad.log; echo "gain-cases-check passed the vectors that $(GAIN_BAD_CASES) changes"; exit 1; \
	fi
	@grep -q "differs from the model" $(GAIN_CASES_SCRATCH)/bad.log || { \
	  cat $(GAIN_CASES_SCRATCH)/bad.log; echo "gain-cases-check failed $(GAIN_BAD_CASES) for another reason"; exit 1; }
	@cat $(GAIN_CASES_SCRATCH)/bad.log
	@echo "gain-cases-check rejects the vectors that $(GAIN_BAD_CASES) changes, as it must"

# Layer checks of a metal-only ECO
# The DEF comparison fails on a changed cell or on any change of a held
# layer. The GDS XOR gives the layers whose masks change.
LAYER_CHECKS_DIR ?= build/layer_checks_dev
LAYER_HELD ?= M1 V5 M6 V6 M7 V7 M8 V8 M9
DEF_START ?= $(HOLD_DIR)/10_final.def
DEF_FINAL ?=
DEF_LAYERS_REPORT ?= $(LAYER_CHECKS_DIR)/def_layer_compare.rpt
DEF_CASES := tests/cases/def_layer_compare
DEF_CASE_SCRIPTS := $(sort $(wildcard $(DEF_CASES)/*.sed))
def_layer_compare = python3 scripts/def_layer_compare.py --tech-lef $(HOLD_TECH_LEF) --held $(LAYER_HELD)

.PHONY: check-def-layers check-def-layers-bad gds-xor gds-xor-bad

check-def-layers:
	@test -n "$(DEF_FINAL)" || { echo "check-def-layers: give the DEF after the ECO as DEF_FINAL=..."; exit 1; }
	$(def_layer_compare) --start $(DEF_START) --final $(DEF_FINAL) --report $(DEF_LAYERS_REPORT)

# Each case edits a copy of the 1.1 DEF with sed and must end with the exit
# status and message that expect.txt gives for it. The 1.1 DEF against
# itself must pass unchanged, and 1.0 against 1.1 must fail on added cells.
check-def-layers-bad:
	@mkdir -p $(LAYER_CHECKS_DIR)/def_cases
	@test -n "$(DEF_CASE_SCRIPTS)" || { echo "check-def-layers-bad: no cases in $(DEF_CASES)"; exit 1; }
	$(def_layer_compare) --start $(HOLD_DIR)/10_final.def --final $(HOLD_DIR)/10_final.def \
	  --report $(LAYER_CHECKS_DIR)/def_cases/self.rpt
	@grep -qx "nets whose wiring changed: 0" $(LAYER_CHECKS_DIR)/def_cases/self.rpt \
	  || { echo "def_layer_compare found changed nets in the 1.1 DEF against itself"; exit 1; }
	@for script in $(DEF_CASE_SCRIPTS); do \
	  name=$$(basename $$script .sed); case_dir=$(LAYER_CHECKS_DIR)/def_cases; \
	  expect=$$(grep "^$$name " $(DEF_CASES)/expect.txt); \
	  test -n "$$expect" || { echo "check-def-layers-bad: $$name has no line in $(DEF_CASES)/expect.txt"; exit 1; }; \
	  status=$$(echo "$$expect" | cut -d' ' -f2); message=$$(echo "$$expect" | cut -d' ' -f3-); \
	  sed -f $$script $(HOLD_DIR)/10_final.def > $$case_dir/$$name.def || exit 1; \
	  $(def_layer_compare) --start $(HOLD_DIR)/10_final.def --final $$case_dir/$$name.def \
	    --report $$case_dir/$$name.rpt > $$case_dir/$$name.log 2>&1; result=$$?; \
	  rm -f $$case_dir/$$name.def; \
	  if [ $$result -ne $$status ]; then \
	    cat $$case_dir/$$name.log; echo "def_layer_compare ended $$name with $$result, not $$status"; exit 1; \
	  fi; \
	  grep -qF -- "$$message" $$case_dir/$$name.log || { \
	    cat $$case_dir/$$name.log; echo "def_layer_compare failed $$name without the message: $$message"; exit 1; }; \
	  grep -F -- "$$message" $$case_dir/$$name.log | head -1; \
	  echo "def_layer_compare rejects $$name, as it must"; \
	done
	@$(def_layer_compare) --start build/$(BLOCK)/10_final.def --final $(HOLD_DIR)/10_final.def \
	  --report $(LAYER_CHECKS_DIR)/def_cases/release_1.0.rpt > $(LAYER_CHECKS_DIR)/def_cases/release_1.0.log 2>&1; \
	  result=$$?; grep -E "cells? added" $(LAYER_CHECKS_DIR)/def_cases/release_1.0.log | head -1; \
	  if [ $$result -ne 1 ] || ! grep -qE "cells? added" $(LAYER_CHECKS_DIR)/def_cases/release_1.0.log; then \
	    cat $(LAYER_CHECKS_DIR)/def_cases/release_1.0.log; echo "def_layer_compare passed release 1.0 against 1.1"; exit 1; \
	  fi; \
	  echo "def_layer_compare rejects release 1.0 against 1.1, as it must"

# GDS XOR, with the held layers given as LAYER_HELD
GDS_START ?= $(HOLD_DIR)/10_final.gds
GDS_FINAL ?=
GDS_XOR_REPORT ?= $(LAYER_CHECKS_DIR)/gds_xor.rpt
GDS_XOR_THREADS ?= 4
GDS_CASES := tests/cases/gds_xor
gds_xor = $(PYTHON_EXE) scripts/gds_xor.py --top $(BLOCK) --threads $(GDS_XOR_THREADS)

gds-xor:
	@test -n "$(GDS_FINAL)" || { echo "gds-xor: give the GDS after the ECO as GDS_FINAL=..."; exit 1; }
	$(gds_xor) --start $(GDS_START) --final $(GDS_FINAL) --report $(GDS_XOR_REPORT) --held $(LAYER_HELD)

# One standard cell of the 1.1 GDS moved by a site must change the base
# layers and M1 and so fail; the 1.1 GDS against itself must change none.
gds-xor-bad:
	@mkdir -p $(LAYER_CHECKS_DIR)/gds_cases
	$(gds_xor) --start $(HOLD_DIR)/10_final.gds --final $(HOLD_DIR)/10_final.gds \
	  --report $(LAYER_CHECKS_DIR)/gds_cases/self.rpt --held $(LAYER_HELD)
	@grep -qx "mask change list: none" $(LAYER_CHECKS_DIR)/gds_cases/self.rpt \
	  || { echo "gds_xor found changes in the 1.1 GDS against itself"; exit 1; }
	$(PYTHON_EXE) $(GDS_CASES)/move_one_site.py --gds $(HOLD_DIR)/10_final.gds \
	  --out $(LAYER_CHECKS_DIR)/gds_cases/moved_cell.gds
	@$(gds_xor) --start $(HOLD_DIR)/10_final.gds --final $(LAYER_CHECKS_DIR)/gds_cases/moved_cell.gds \
	  --report $(LAYER_CHECKS_DIR)/gds_cases/moved_cell.rpt --held $(LAYER_HELD) \
	  > $(LAYER_CHECKS_DIR)/gds_cases/moved_cell.log 2>&1; result=$$?; \
	  rm -f $(LAYER_CHECKS_DIR)/gds_cases/moved_cell.gds; cat $(LAYER_CHECKS_DIR)/gds_cases/moved_cell.log; \
	  if [ $$result -ne 1 ] || ! grep -q "held layer M1 (19/0) changed" $(LAYER_CHECKS_DIR)/gds_cases/moved_cell.log; then \
	    echo "gds_xor passed a GDS with a moved cell"; exit 1; \
	  fi; \
	  for layer in Active GATE M1; do \
	    grep -qE "^[0-9]+/[0-9]+ +$$layer +both +[1-9]" $(LAYER_CHECKS_DIR)/gds_cases/moved_cell.rpt \
	      || { echo "gds_xor shows no change on $$layer for the moved cell"; exit 1; }; \
	  done; \
	  echo "gds_xor rejects the moved cell, as it must"

# Release 1.2 layout
# The routing stage applies the edit list to the routed 1.1 DEF: a pin that
# leaves a net loses only its V1 and M2 stub, and each new connection is
# routed on M2 to M5 in a scratch session that holds all other wiring, then
# spliced in. The layer comparison with the 1.1 DEF is the stage's gate. The
# spliced DEF becomes the fill database of the 1.2 folder, from which the
# flow's final stage, GDS and views are made as for 1.0 and 1.1.
GAIN_ROUTE_WORK := $(GAIN_DIR)/route
GAIN_ROUTE_INPUTS = $(GAIN_ROUTE_START) $(GAIN_EDITS) flow/eco/metal_eco.tcl scripts/metal_eco_splice.py \
	scripts/def_layer_compare.py $(GAIN_ROUTE_CASES)/*
GAIN_LAYOUT_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(GAIN_DIR) -o $(GAIN_DIR)/9_fill.odb
GAIN_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(GAIN_DIR) -o $(GAIN_DIR)/10_final.odb

$(GAIN_DIR)/.gain_1_route.inputs: $(GAIN_EDITS) FORCE
	$(call hash_inputs,$(GAIN_ROUTE_INPUTS))

$(GAIN_DIR)/gain_1_route.def: $(GAIN_DIR)/.gain_1_route.inputs
	$(MAKE) --no-print-directory gain-route GAIN_ROUTE_DIR=$(GAIN_ROUTE_WORK) GAIN_EDITS=$(GAIN_EDITS)
	cp $(GAIN_ROUTE_WORK)/metal_eco.rpt $(GAIN_DIR)/reports/metal_eco.rpt
	$(def_layer_compare) --max-nets 100 --start $(GAIN_ROUTE_START) --final $(GAIN_ROUTE_WORK)/10_final.def \
	  --report $(GAIN_DIR)/reports/def_layers.txt
	cp $(GAIN_ROUTE_WORK)/10_final.def $@

$(GAIN_DIR)/.gain_2_load.inputs: $(GAIN_DIR)/gain_1_route.def FORCE
	$(call hash_inputs,$(GAIN_DIR)/gain_1_route.def flow/gain/gain_2_load.tcl $(FLOW_SCRIPTS) $(SDC_FILE))

$(GAIN_DIR)/9_fill.odb: private BUILD_DIR = $(GAIN_DIR)
$(GAIN_DIR)/9_fill.odb: $(GAIN_DIR)/.gain_2_load.inputs
	GAIN_ROUTE_DEF=$(GAIN_DIR)/gain_1_route.def $(PNR) -log $(GAIN_DIR)/logs/gain_2_load.log flow/gain/gain_2_load.tcl \
	  > /dev/null || { tail -20 $(GAIN_DIR)/logs/gain_2_load.log; exit 1; }

# Timing of the 1.2 layout on the flow's extraction: the worst setup and hold
# of every mode at SS and FF, hold at least 0 ps everywhere
$(GAIN_DIR)/reports/gain_3_timing.txt: $(GAIN_DIR)/10_final.odb flow/gain/gain_3_timing.tcl $(ECO_SCRIPTS)
	BUILD_DIR=$(GAIN_DIR) $(PNR) -log $(GAIN_DIR)/logs/gain_3_timing.log flow/gain/gain_3_timing.tcl > /dev/null \
	  || { tail -20 $(GAIN_DIR)/logs/gain_3_timing.log; exit 1; }

.PHONY: gain-final gain-handoff
gain-final:
	$(MAKE) --no-print-directory hold-final
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory $(GAIN_DIR)/9_fill.odb || exit 1; \
	  $(GAIN_LAYOUT_MAKE) $(GAIN_DIR)/10_final.odb || exit 1; \
	  $(GAIN_LAYOUT_MAKE) final || exit 1; \
	  echo "gain-final: $$(($$(date +%s) - $$start)) s from the 1.1 database to the 1.2 GDS, stages up to date not counted"
	$(GAIN_LAYOUT_MAKE) views
	$(MAKE) --no-print-directory $(GAIN_DIR)/reports/gain_3_timing.txt
	@grep -h "^gain" $(GAIN_DIR)/reports/gain_3_timing.txt

gain-handoff: gain-final
	mkdir -p handoff/1.2
	cp $(addprefix $(GAIN_DIR)/views/,$(ECO_VIEWS)) handoff/1.2/

# Release 1.2 sign-off: the project's checks on the 1.2 layout, the proof of
# its netlist, the layer comparison and the GDS XOR against 1.1 with their
# bad cases, then the sign-off run and the read-back
SIGNOFF_GAIN_OUT ?= build/signoff/$(BLOCK)_gain
SIGNOFF_GAIN_ARGS ?= $(SIGNOFF_ARGS)

.PHONY: signoff-gain
signoff-gain: gain-final
	$(GAIN_MAKE) check-floorplan-routed ROUTED_CHAINS=$(HOLD_DIR)/eco_scan_chains.txt
	$(GAIN_MAKE) check-views-lef
	$(GAIN_MAKE) check-netlist CHECK_NETLIST=$(GAIN_DIR)/final.v
	$(GAIN_MAKE) scan-shift-check SCAN_NETLIST=$(GAIN_DIR)/final.v SCAN_CHAINS=$(HOLD_DIR)/eco_scan_chains.txt \
	  SCAN_BUILD=$(GAIN_DIR)/scan
	$(GAIN_MAKE) reset-x-check CHECKS_BUILD=$(GAIN_DIR)/checks \
	  RESET_X_SOURCES="$(GAIN_RTL_FILES) tb/sram/fakeram_256x128.v tb/sram/fakeram_256x64.v tb/cells/kit_cells.v"
	$(MAKE) --no-print-directory gain-patch-equiv GAIN_PROOF_NETLIST=$(GAIN_DIR)/final.v
	$(MAKE) --no-print-directory gain-patch-bad
	$(MAKE) --no-print-directory check-def-layers DEF_START=$(HOLD_DIR)/10_final.def DEF_FINAL=$(GAIN_DIR)/10_final.def
	$(MAKE) --no-print-directory check-def-layers-bad
	$(MAKE) --no-print-directory gds-xor GDS_START=$(HOLD_DIR)/10_final.gds GDS_FINAL=$(GAIN_DIR)/10_final.gds \
	  GDS_XOR_REPORT=$(GAIN_DIR)/reports/gds_xor.txt
	$(MAKE) --no-print-directory gds-xor-bad
	signoff run signoff/$(BLOCK)_gain.toml -j $(FLOW_THREADS) --out $(SIGNOFF_GAIN_OUT) $(SIGNOFF_GAIN_ARGS)
	$(GAIN_MAKE) check-views-timing SIGNOFF_REPORT=$(SIGNOFF_GAIN_OUT)/report.json

# Timing of the 1.2 patch for the run record: the ten worst paths through
# the outputs of every cell that the edit list touches (the spares used and
# the 1.1 cells whose pins moved), and the paths from the sampled hold bit,
# for func at SS and FF on sign-off's parasitics
GAIN_TIMING_DIR ?= $(GAIN_DIR)/reports/eco_timing
GAIN_TIMING_SIGNOFF ?= $(SIGNOFF_GAIN_OUT)

.PHONY: gain-timing-report
gain-timing-report:
	@mkdir -p $(GAIN_TIMING_DIR)
	awk '$$1 == "connect" || $$1 == "rejoin" { print $$2 }' $(GAIN_EDITS) | sort -u > $(GAIN_TIMING_DIR)/cells.txt
	for corner in SS FF; do \
	  ECO_DB=$(GAIN_DIR)/10_final.odb ECO_SPEF=$(GAIN_TIMING_SIGNOFF)/parasitics/$$corner.spef ECO_MODE=func \
	    ECO_CORNER=$$corner ECO_CELLS=$(GAIN_TIMING_DIR)/cells.txt ECO_REPORT=$(GAIN_TIMING_DIR)/func_$$corner.txt \
	    $(call run_layout_script,scripts/eco_timing.tcl) > $(GAIN_TIMING_DIR)/func_$$corner.log 2>&1 \
	    || { tail -5 $(GAIN_TIMING_DIR)/func_$$corner.log; exit 1; }; \
	  head -4 $(GAIN_TIMING_DIR)/func_$$corner.txt; \
	done

# Bad cases of the patch mapping and of the window count, each with the exit
# code and the message that tests/cases/*/expect.txt gives it
GAIN_PATCH_CASES := tests/cases/gain_patch
ECO_WINDOW_CASES := tests/cases/eco_windows

.PHONY: gain-patch-bad
gain-patch-bad: $(GAIN_ENDPOINTS)
	@mkdir -p $(GAIN_DIR)/logs
	@while read -r name code text; do \
	  log=$(GAIN_DIR)/logs/gain_patch_$$name.log; \
	  python3 scripts/gain_patch.py --patch $(GAIN_PATCH_CASES)/$$name.txt --netlist $(GAIN_START_DIR)/final.v \
	    --def $(GAIN_START_DIR)/10_final.def --endpoints $(GAIN_ENDPOINTS) --edits $(GAIN_DIR)/logs/bad_edits.txt \
	    --report $(GAIN_DIR)/logs/bad_patch.txt > $$log 2>&1; status=$$?; \
	  if [ $$status -ne $$code ]; then cat $$log; echo "gain_patch: exit $$status on $$name, where $$code was expected"; exit 1; fi; \
	  grep -qF -- "$$text" $$log || { cat $$log; echo "gain_patch failed $$name without '$$text'"; exit 1; }; \
	  echo "gain_patch rejects $$name with exit $$code, as it must"; \
	done < $(GAIN_PATCH_CASES)/expect.txt
	@while read -r name text; do \
	  log=$(GAIN_DIR)/logs/eco_windows_$$name.log; \
	  if $(PYTHON_EXE) scripts/eco_windows.py --def $(GAIN_START_DIR)/10_final.def --layers $(ECO_WINDOW_CASES)/$$name.txt \
	      --out $(GAIN_DIR)/logs/bad_windows.txt > $$log 2>&1; then \
	    echo "eco_windows passed the bad case $$name"; exit 1; fi; \
	  grep -qF -- "$$text" $$log || { cat $$log; echo "eco_windows failed $$name without '$$text'"; exit 1; }; \
	  echo "eco_windows rejects $$name, as it must"; \
	done < $(ECO_WINDOW_CASES)/expect.txt
	@if python3 scripts/gain_netlist.py --netlist $(GAIN_START_DIR)/final.v --edits $(GAIN_PATCH_CASES)/unparsed.txt \
	    --out /dev/null > $(GAIN_DIR)/logs/gain_netlist_unparsed.log 2>&1; then \
	  echo "gain_netlist passed an unparsed edit"; exit 1; fi
	@grep -q "unparsed line" $(GAIN_DIR)/logs/gain_netlist_unparsed.log && echo "gain_netlist rejects an unparsed edit, as it must"

# Picture of the 1.2 layout: the cells that the edit list touches in red,
# the spare cells in blue
.PHONY: gain-picture
gain-picture:
	@mkdir -p $(GAIN_TIMING_DIR)
	awk '$$1 == "connect" || $$1 == "rejoin" { print $$2 }' $(GAIN_EDITS) | sort -u > $(GAIN_TIMING_DIR)/cells.txt
	python3 scripts/eco_picture.py --start $(HOLD_DIR)/10_final.def --final $(GAIN_DIR)/10_final.def \
	  --lef $(CELL_LEF) --changed $(GAIN_TIMING_DIR)/cells.txt --png doc/images/eco_1.2.png --width 1200

# Sign-off DRC windows that hold wiring the 1.2 ECO changed, and those that
# hold cells 1.1 added, with the draws of sign-off runs (GAIN_DRC_DRAWS,
# folders that hold drc/window*.gds) that saw them
GAIN_DRC_DRAWS ?=

.PHONY: gain-drc-windows
gain-drc-windows:
	@test -n "$(GAIN_DRC_DRAWS)" || { echo "gain-drc-windows: name the draws' folders in GAIN_DRC_DRAWS"; exit 1; }
	$(PYTHON_EXE) scripts/eco_windows.py --def $(GAIN_DIR)/10_final.def --layers $(GAIN_DIR)/reports/def_layers.txt \
	  $(addprefix --draw ,$(GAIN_DRC_DRAWS)) --out $(GAIN_DIR)/reports/drc_windows_1_2.txt
	$(PYTHON_EXE) scripts/eco_windows.py --def $(HOLD_DIR)/10_final.def --start build/$(BLOCK)/10_final.def \
	  $(addprefix --draw ,$(GAIN_DRC_DRAWS)) --out $(GAIN_DIR)/reports/drc_windows_1_1.txt

# Release 2.0, macro clock gating
# low_power/rtl.patch and design.patch apply after the 1.1 and 1.2 patches to
# a copy of the release 1.0 sources under build/low_power/src, and the model
# of the macro clock gate joins the cell models there. 2.0 is a new layout of
# that RTL on the 1.0 floorplan, with the pins of the routed 1.0 DEF.
LP_DIR := build/low_power
LP_SRC := $(LP_DIR)/src
LP_PATCHES := $(sort $(wildcard low_power/*.patch))
LP_CELLS := $(sort $(wildcard low_power/cells/*.v))
LP_RTL_FILES = $(sort $(wildcard $(LP_SRC)/rtl/*.v))
LP_BASE := build/$(BLOCK)

.PHONY: low-power-sources low-power-synth

$(LP_SRC)/.inputs: FORCE
	@mkdir -p $(LP_SRC)
	@find $(HOLD_COPIED) -type f | LC_ALL=C sort | xargs sha256sum | \
	  cat - $(HOLD_PATCHES) $(GAIN_PATCHES) $(LP_PATCHES) $(LP_CELLS) | sha256sum > $@.new.$(stamp_id)
	@if cmp -s $@.new.$(stamp_id) $@; then rm $@.new.$(stamp_id); else mv $@.new.$(stamp_id) $@; fi

$(LP_SRC)/.done: $(LP_SRC)/.inputs
	find $(LP_SRC) -mindepth 1 -maxdepth 1 ! -name .inputs -exec rm -rf {} +
	mkdir -p $(LP_SRC)/tests
	cp -r rtl tb model design.json $(LP_SRC)/
	cp -r tests/cases $(LP_SRC)/tests/
	for patch in $(HOLD_PATCHES) $(GAIN_PATCHES) $(LP_PATCHES); do \
	  patch -d $(LP_SRC) -p1 --quiet --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	cp $(LP_CELLS) $(LP_SRC)/tb/cells/
	touch $@

low-power-sources: $(LP_SRC)/.done

$(LP_DIR)/.1_synth.inputs: $(LP_SRC)/.done FORCE
	@mkdir -p $(LP_DIR)/logs $(LP_DIR)/reports
	@sha256sum $(LP_RTL_FILES) tools/synth.tcl $(SDC_FILE) | sha256sum > $@.new.$(stamp_id)
	@if cmp -s $@.new.$(stamp_id) $@; then rm $@.new.$(stamp_id); else mv $@.new.$(stamp_id) $@; fi

$(LP_DIR)/1_synth.v: $(LP_DIR)/.1_synth.inputs
	$(call run_synth,$(LP_DIR),$(LP_RTL_FILES))

low-power-synth: $(LP_DIR)/1_synth.v

# Layout stages of 2.0, from the 2.0 netlist, with the block files of
# flow/low_power/ and the stage scripts of 1.0 where they serve unchanged
LP_FLOW_SCRIPTS := $(FLOW_SCRIPTS) $(sort $(wildcard flow/low_power/*.tcl flow/eco/eco_spares.tcl))
LP_ENV := BUILD_DIR=$(LP_DIR) FLOW_BLOCK=low_power NETLIST=$(LP_DIR)/1_synth.v FLOW_BASE_DEF=$(LP_BASE)/10_final.def

# $(1) stage, $(2) the file it starts from, $(3) its script
define lp_stage
$(LP_DIR)/.$(1).inputs: $(LP_DIR)/$(2) FORCE
	@mkdir -p $(LP_DIR)/logs $(LP_DIR)/reports
	@sha256sum $(LP_DIR)/$(2) $(3) $(LP_FLOW_SCRIPTS) $(SDC_FILE) | sha256sum > $$@.new.$(stamp_id)
	@if cmp -s $$@.new.$(stamp_id) $$@; then rm $$@.new.$(stamp_id); else mv $$@.new.$(stamp_id) $$@; fi

$(LP_DIR)/$(1).odb: $(LP_DIR)/.$(1).inputs
	$(LP_ENV) $(PNR) -log $(LP_DIR)/logs/$(1).log $(3) > /dev/null || { tail -20 $(LP_DIR)/logs/$(1).log; exit 1; }
endef

$(eval $(call lp_stage,2_floorplan,1_synth.v,flow/stages/2_floorplan.tcl))
$(eval $(call lp_stage,3_place,2_floorplan.odb,flow/low_power/stages/3_place.tcl))
$(eval $(call lp_stage,4_scan,3_place.odb,flow/stages/4_scan.tcl))
$(eval $(call lp_stage,5_detail_place,4_scan.odb,flow/stages/5_detail_place.tcl))
$(eval $(call lp_stage,6_cts,5_detail_place.odb,flow/stages/6_cts.tcl))
$(eval $(call lp_stage,7_global_route,6_cts.odb,flow/low_power/stages/7_global_route.tcl))
$(eval $(call lp_stage,8_detail_route,7_global_route.odb,flow/stages/8_detail_route.tcl))
$(eval $(call lp_stage,9_hold_eco,8_detail_route.odb,flow/stages/9_hold_eco.tcl))
$(eval $(call lp_stage,9_fill,9_hold_eco.odb,flow/stages/9_fill.tcl))
$(eval $(call lp_stage,10_final,9_fill.odb,flow/stages/10_final.tcl))

# The floorplan reads the pins of the routed 1.0 DEF.
$(LP_DIR)/.2_floorplan.inputs: $(LP_BASE)/10_final.odb

$(LP_DIR)/4_scan.v: $(LP_DIR)/4_scan.odb flow/stages/4_scan_netlist.tcl
	$(LP_ENV) $(PNR) -log $(LP_DIR)/logs/4_scan_netlist.log flow/stages/4_scan_netlist.tcl > /dev/null \
	  || { tail -20 $(LP_DIR)/logs/4_scan_netlist.log; exit 1; }

# Hold ECO on sign-off's parasitics
# Sign-off extracts the routed block (its parasitics check alone), and the
# ECO stage repairs hold on that extraction, routes its cells and writes the
# release layout to build/low_power/final, under the names of a final stage.
LP_FINAL := $(LP_DIR)/final
LP_PARASITICS := $(LP_DIR)/signoff_parasitics

$(LP_DIR)/.signoff_parasitics.done: $(LP_DIR)/10_final.odb
	signoff run signoff/$(BLOCK)_low_power.toml --only parasitics -D layout=low_power -j $(FLOW_THREADS) \
	  --out $(LP_PARASITICS) > $(LP_DIR)/logs/signoff_parasitics.log 2>&1 || { tail -5 $(LP_DIR)/logs/signoff_parasitics.log; exit 1; }
	touch $@

$(LP_DIR)/.11_hold_signoff.inputs: $(LP_DIR)/.signoff_parasitics.done FORCE
	@sha256sum $(LP_DIR)/10_final.odb $(LP_PARASITICS)/parasitics/SS.spef $(LP_PARASITICS)/parasitics/FF.spef \
	  flow/low_power/stages/11_hold_signoff.tcl $(LP_FLOW_SCRIPTS) $(SDC_FILE) | sha256sum > $@.new.$(stamp_id)
	@if cmp -s $@.new.$(stamp_id) $@; then rm $@.new.$(stamp_id); else mv $@.new.$(stamp_id) $@; fi

$(LP_FINAL)/10_final.odb: $(LP_DIR)/.11_hold_signoff.inputs
	mkdir -p $(LP_FINAL)/logs $(LP_FINAL)/reports
	$(LP_ENV) ECO_PARASITICS_DIR=$(LP_PARASITICS)/parasitics $(PNR) -log $(LP_DIR)/logs/11_hold_signoff.log \
	  flow/low_power/stages/11_hold_signoff.tcl > /dev/null || { tail -20 $(LP_DIR)/logs/11_hold_signoff.log; exit 1; }

# The sub-makes below take the database as built, so the GDS is merged here.
ifneq ($(BUILD_DIR),$(LP_FINAL))
$(LP_FINAL)/10_final.gds: $(LP_FINAL)/10_final.odb flow/lib/merge_gds.py
	$(PYTHON_EXE) flow/lib/merge_gds.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def $(LP_FINAL)/10_final.def --out $@ --lef $(CELL_LEF) --gds $(CELL_GDS)
endif

# Generic targets run on the 2.0 layout in a make of their own, with the 2.0
# databases taken as built, so that the 1.0 stage rules never touch them:
# the stitched placement in build/low_power, the release layout in its final
# folder.
LP_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(LP_DIR) -o $(LP_DIR)/4_scan.odb
LP_FINAL_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(LP_FINAL) -o $(LP_FINAL)/10_final.odb
LP_RESET_X = RESET_X_SOURCES="$(LP_RTL_FILES) tb/sram/fakeram_256x128.v tb/sram/fakeram_256x64.v tb/cells/kit_cells.v $(LP_CELLS)"

.PHONY: low-power-place low-power-cts low-power-route low-power-final low-power-handoff low-power-ci
low-power-place: $(LP_DIR)/4_scan.odb
low-power-cts: $(LP_DIR)/6_cts.odb
low-power-route: $(LP_DIR)/8_detail_route.odb

low-power-final: $(LP_FINAL)/10_final.gds
	$(LP_FINAL_MAKE) views
	CLOCK_DEF=$(LP_FINAL)/10_final.def SPEF_SLOW=$(LP_FINAL)/final.spef SPEF_FAST=$(LP_FINAL)/final.spef \
	  $(call run_layout_script,scripts/report_clock_tree.tcl) > $(LP_DIR)/reports/clock_tree.txt
	@grep "^slow\|^fast" $(LP_DIR)/reports/clock_tree.txt

low-power-handoff: low-power-final
	mkdir -p handoff/2.0
	cp $(addprefix $(LP_FINAL)/views/,$(ECO_VIEWS)) handoff/2.0/

# The 2.0 part of continuous integration: the flow through scan stitching,
# its floorplan and early checks, and the proofs and checks of its netlist
low-power-ci: $(LP_DIR)/4_scan.v
	$(LP_MAKE) check-floorplan
	signoff run signoff/$(BLOCK)_low_power.toml --early $(LP_DIR)/4_scan.def -j $(FLOW_THREADS) --out $(CI_SIGNOFF_DIR)-low-power-early
	$(LP_MAKE) equiv RTL_FILES="$(LP_RTL_FILES)"
	$(MAKE) --no-print-directory low-power-rtl-equiv low-power-rtl-equiv-bad
	$(LP_MAKE) check-netlist CHECK_NETLIST=$(LP_DIR)/4_scan.v
	$(MAKE) --no-print-directory check-macro-gates-bad
	$(LP_MAKE) reset-x-check reset-x-check-bad CHECKS_BUILD=$(LP_DIR)/checks $(LP_RESET_X)
	$(LP_MAKE) scan-shift-check-bad SCAN_NETLIST=$(LP_DIR)/4_scan.v SCAN_CHAINS=$(LP_DIR)/4_scan_chains.txt \
	  SCAN_BUILD=$(LP_DIR)/scan

# Release 2.0 sign-off: the project's checks on the routed 2.0 layout and
# its netlist, the proofs against 1.2, the sign-off run and the read-back
SIGNOFF_LP_OUT ?= build/signoff/$(BLOCK)_low_power
SIGNOFF_LP_ARGS ?= $(SIGNOFF_ARGS)

.PHONY: signoff-low-power
signoff-low-power: low-power-final
	$(LP_FINAL_MAKE) check-floorplan-routed ROUTED_CHAINS=$(LP_DIR)/6_cts_scan_chains.txt
	$(LP_FINAL_MAKE) check-views-lef
	$(LP_FINAL_MAKE) check-netlist CHECK_NETLIST=$(LP_FINAL)/final.v
	$(MAKE) --no-print-directory check-macro-gates-bad
	$(LP_FINAL_MAKE) scan-shift-check SCAN_NETLIST=$(LP_FINAL)/final.v SCAN_CHAINS=$(LP_DIR)/6_cts_scan_chains.txt \
	  SCAN_BUILD=$(LP_FINAL)/scan
	$(LP_FINAL_MAKE) reset-x-check CHECKS_BUILD=$(LP_FINAL)/checks $(LP_RESET_X)
	$(MAKE) --no-print-directory low-power-rtl-equiv low-power-rtl-equiv-bad
	signoff run signoff/$(BLOCK)_low_power.toml -j $(FLOW_THREADS) --out $(SIGNOFF_LP_OUT) $(SIGNOFF_LP_ARGS)
	$(LP_FINAL_MAKE) check-views-timing SIGNOFF_REPORT=$(SIGNOFF_LP_OUT)/report.json

# Release 3.0, the 1.2 GHz speed grade
# speed_grade/rtl.patch and design.patch apply after the 2.0 patches to a
# copy under build/speed_grade/src, and the cell models of 2.0 join it. Every
# step of 3.0 reads the constraints with the core period of 833 ps.
SG_DIR := build/speed_grade
SG_SRC := $(SG_DIR)/src
SG_PERIOD_PS := 833
SG_PATCHES := $(sort $(wildcard speed_grade/*.patch))
SG_CELLS := $(sort $(wildcard speed_grade/cells/*.v))
SG_RTL_FILES = $(sort $(wildcard $(SG_SRC)/rtl/*.v))

.PHONY: speed-grade-sources speed-grade-synth speed-grade-measure

$(SG_SRC)/.inputs: FORCE
	@mkdir -p $(SG_SRC)
	@find $(HOLD_COPIED) -type f | LC_ALL=C sort | xargs sha256sum | \
	  cat - $(HOLD_PATCHES) $(GAIN_PATCHES) $(LP_PATCHES) $(LP_CELLS) $(SG_PATCHES) $(SG_CELLS) | sha256sum > $@.new.$(stamp_id)
	@if cmp -s $@.new.$(stamp_id) $@; then rm $@.new.$(stamp_id); else mv $@.new.$(stamp_id) $@; fi

$(SG_SRC)/.done: $(SG_SRC)/.inputs
	find $(SG_SRC) -mindepth 1 -maxdepth 1 ! -name .inputs -exec rm -rf {} +
	mkdir -p $(SG_SRC)/tests
	cp -r rtl tb model design.json $(SG_SRC)/
	cp -r tests/cases $(SG_SRC)/tests/
	for patch in $(HOLD_PATCHES) $(GAIN_PATCHES) $(LP_PATCHES) $(SG_PATCHES); do \
	  patch -d $(SG_SRC) -p1 --quiet --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	cp $(LP_CELLS) $(SG_CELLS) $(SG_SRC)/tb/cells/
	touch $@

speed-grade-sources: $(SG_SRC)/.done

$(SG_DIR)/.1_synth.inputs: $(SG_SRC)/.done FORCE
	@mkdir -p $(SG_DIR)/logs $(SG_DIR)/reports
	@{ sha256sum $(SG_RTL_FILES) tools/synth.tcl $(SDC_FILE); echo $(SG_PERIOD_PS); } | sha256sum > $@.new.$(stamp_id)
	@if cmp -s $@.new.$(stamp_id) $@; then rm $@.new.$(stamp_id); else mv $@.new.$(stamp_id) $@; fi

$(SG_DIR)/1_synth.v: $(SG_DIR)/.1_synth.inputs
	CLK_PERIOD_PS=$(SG_PERIOD_PS) $(call run_synth,$(SG_DIR),$(SG_RTL_FILES))

speed-grade-synth: $(SG_DIR)/1_synth.v

# Layout stages of 3.0, from the 3.0 netlist, with the block files of
# flow/speed_grade/ and the stage scripts of 2.0 and 1.0 where they serve
SG_FLOW_SCRIPTS := $(FLOW_SCRIPTS) $(sort $(wildcard flow/low_power/*.tcl flow/speed_grade/*.tcl flow/eco/eco_spares.tcl))
SG_ENV = CLK_PERIOD_PS=$(SG_PERIOD_PS) FLOW_BLOCK=speed_grade FLOW_BASE_DEF=$(LP_BASE)/10_final.def

# $(1) build folder, $(2) stage, $(3) the file it starts from, $(4) its script
define sg_stage
$(1)/.$(2).inputs: $(1)/$(3) FORCE
	@mkdir -p $(1)/logs $(1)/reports
	@{ sha256sum $(1)/$(3) $(4) $$(SG_FLOW_SCRIPTS) $$(SDC_FILE); echo $$(SG_PERIOD_PS); } | sha256sum > $$@.new.$(stamp_id)
	@if cmp -s $$@.new.$(stamp_id) $$@; then rm $$@.new.$(stamp_id); else mv $$@.new.$(stamp_id) $$@; fi

$(1)/$(2).odb: $(1)/.$(2).inputs
	$$(SG_ENV) BUILD_DIR=$(1) NETLIST=$(1)/1_synth.v $$(PNR) -log $(1)/logs/$(2).log $(4) > /dev/null \
	  || { tail -20 $(1)/logs/$(2).log; exit 1; }
endef

# Measurement before the RTL change: the 2.0 sources synthesised and placed
# with the grade's constraints, and the setup endpoints under +100 ps at SS
SG_MEASURE := $(SG_DIR)/measure

$(SG_MEASURE)/.1_synth.inputs: $(LP_SRC)/.done FORCE
	@mkdir -p $(SG_MEASURE)/logs $(SG_MEASURE)/reports
	@{ sha256sum $(LP_RTL_FILES) tools/synth.tcl $(SDC_FILE); echo $(SG_PERIOD_PS); } | sha256sum > $@.new.$(stamp_id)
	@if cmp -s $@.new.$(stamp_id) $@; then rm $@.new.$(stamp_id); else mv $@.new.$(stamp_id) $@; fi

$(SG_MEASURE)/1_synth.v: $(SG_MEASURE)/.1_synth.inputs
	CLK_PERIOD_PS=$(SG_PERIOD_PS) $(call run_synth,$(SG_MEASURE),$(LP_RTL_FILES))

$(eval $(call sg_stage,$(SG_MEASURE),2_floorplan,1_synth.v,flow/stages/2_floorplan.tcl))
$(eval $(call sg_stage,$(SG_MEASURE),3_place,2_floorplan.odb,flow/low_power/stages/3_place.tcl))
$(SG_MEASURE)/.2_floorplan.inputs: $(LP_BASE)/10_final.odb

# $(1) build folder: the endpoint list and its table by unit
define sg_endpoints
	$(SG_ENV) BUILD_DIR=$(1) ENDPOINT_STAGE=3_place ENDPOINT_SLACK_PS=100 ENDPOINT_OUT=$(1)/reports/endpoints.tsv \
	  $(PNR) -log $(1)/logs/endpoints.log scripts/endpoint_table.tcl > /dev/null || { tail -20 $(1)/logs/endpoints.log; exit 1; }
	$(PYTHON_EXE) scripts/endpoint_table.py $(1)/reports/endpoints.tsv > $(1)/reports/endpoints.rst
endef

speed-grade-measure: $(SG_MEASURE)/3_place.odb
	$(call sg_endpoints,$(SG_MEASURE))
	cat $(SG_MEASURE)/reports/endpoints.rst

# Layout of 3.0
$(eval $(call sg_stage,$(SG_DIR),2_floorplan,1_synth.v,flow/stages/2_floorplan.tcl))
$(eval $(call sg_stage,$(SG_DIR),3_place,2_floorplan.odb,flow/speed_grade/stages/3_place.tcl))
$(eval $(call sg_stage,$(SG_DIR),4_scan,3_place.odb,flow/stages/4_scan.tcl))
$(eval $(call sg_stage,$(SG_DIR),5_detail_place,4_scan.odb,flow/stages/5_detail_place.tcl))
$(eval $(call sg_stage,$(SG_DIR),6_cts,5_detail_place.odb,flow/stages/6_cts.tcl))
$(eval $(call sg_stage,$(SG_DIR),7_global_route,6_cts.odb,flow/speed_grade/stages/7_global_route.tcl))
$(eval $(call sg_stage,$(SG_DIR),8_detail_route,7_global_route.odb,flow/stages/8_detail_route.tcl))
$(eval $(call sg_stage,$(SG_DIR),9_hold_eco,8_detail_route.odb,flow/speed_grade/stages/9_hold_eco.tcl))
$(eval $(call sg_stage,$(SG_DIR),9_fill,9_hold_eco.odb,flow/stages/9_fill.tcl))
$(eval $(call sg_stage,$(SG_DIR),10_final,9_fill.odb,flow/stages/10_final.tcl))
$(SG_DIR)/.2_floorplan.inputs: $(LP_BASE)/10_final.odb

$(SG_DIR)/4_scan.v: $(SG_DIR)/4_scan.odb flow/stages/4_scan_netlist.tcl
	$(SG_ENV) BUILD_DIR=$(SG_DIR) NETLIST=$(SG_DIR)/1_synth.v $(PNR) -log $(SG_DIR)/logs/4_scan_netlist.log \
	  flow/stages/4_scan_netlist.tcl > /dev/null || { tail -20 $(SG_DIR)/logs/4_scan_netlist.log; exit 1; }

.PHONY: speed-grade-place speed-grade-cts speed-grade-global-route speed-grade-route speed-grade-endpoints \
	speed-grade-endpoints-final speed-grade-receiver-report
speed-grade-place: $(SG_DIR)/4_scan.odb
speed-grade-cts: $(SG_DIR)/6_cts.odb
speed-grade-global-route: $(SG_DIR)/7_global_route.odb
speed-grade-route: $(SG_DIR)/10_final.odb

speed-grade-endpoints: $(SG_DIR)/3_place.odb
	$(call sg_endpoints,$(SG_DIR))
	cat $(SG_DIR)/reports/endpoints.rst

# The receiver's port paths and the macro clock lead on the release layout,
# on the flow's extraction
speed-grade-receiver-report: speed-grade-final
	$(SG_ENV) BUILD_DIR=$(SG_FINAL) REPORT_STAGE=10_final REPORT_SPEF=$(SG_FINAL)/final.spef \
	  REPORT_OUT=$(SG_FINAL)/reports/receiver.tsv $(PNR) -log $(SG_FINAL)/logs/receiver.log scripts/receiver_report.tcl \
	  > /dev/null || { tail -20 $(SG_FINAL)/logs/receiver.log; exit 1; }
	$(PYTHON_EXE) scripts/receiver_table.py $(SG_FINAL)/reports/receiver.tsv > $(SG_FINAL)/reports/receiver.rst
	cat $(SG_FINAL)/reports/receiver.rst

# The same table on the release layout, after the RTL change: the routed and
# hold-repaired block with its propagated clocks and the flow's extraction
speed-grade-endpoints-final: speed-grade-final
	$(SG_ENV) BUILD_DIR=$(SG_FINAL) ENDPOINT_STAGE=10_final ENDPOINT_SPEF=$(SG_FINAL)/final.spef ENDPOINT_SLACK_PS=100 \
	  ENDPOINT_OUT=$(SG_FINAL)/reports/endpoints.tsv $(PNR) -log $(SG_FINAL)/logs/endpoints.log scripts/endpoint_table.tcl \
	  > /dev/null || { tail -20 $(SG_FINAL)/logs/endpoints.log; exit 1; }
	$(PYTHON_EXE) scripts/endpoint_table.py $(SG_FINAL)/reports/endpoints.tsv > $(SG_FINAL)/reports/endpoints.rst
	cat $(SG_FINAL)/reports/endpoints.rst

# Hold ECO on sign-off's parasitics, as in 2.0: the release layout goes to
# build/speed_grade/final under the names of a final stage.
SG_FINAL := $(SG_DIR)/final
SG_PARASITICS := $(SG_DIR)/signoff_parasitics

$(SG_DIR)/.signoff_parasitics.done: $(SG_DIR)/10_final.odb
	signoff run signoff/$(BLOCK)_speed_grade.toml --only parasitics -D layout=speed_grade -j $(FLOW_THREADS) \
	  --out $(SG_PARASITICS) > $(SG_DIR)/logs/signoff_parasitics.log 2>&1 || { tail -5 $(SG_DIR)/logs/signoff_parasitics.log; exit 1; }
	touch $@

$(SG_DIR)/.11_hold_signoff.inputs: $(SG_DIR)/.signoff_parasitics.done FORCE
	@{ sha256sum $(SG_DIR)/10_final.odb $(SG_PARASITICS)/parasitics/SS.spef $(SG_PARASITICS)/parasitics/FF.spef \
	  $(SG_PARASITICS)/parasitics/TT.spef $(SG_SLEW_SCRIPT) $(SG_HOLD_SCRIPT) $(SG_FLOW_SCRIPTS) $(SDC_FILE); \
	  echo $(SG_PERIOD_PS) $(SG_CLOCK_SLEW_LIMIT_PS); } | sha256sum > $@.new.$(stamp_id)
	@if cmp -s $@.new.$(stamp_id) $@; then rm $@.new.$(stamp_id); else mv $@.new.$(stamp_id) $@; fi

SG_HOLD_SCRIPT := flow/speed_grade/stages/11_hold_signoff.tcl
# The clock slew limit at TT is 35 ps; the buffers are listed 1 ps inside it.
SG_SLEW_SCRIPT := flow/speed_grade/stages/11_clock_slew.tcl
SG_CLOCK_SLEW_LIMIT_PS := 34

$(SG_FINAL)/10_final.odb: $(SG_DIR)/.11_hold_signoff.inputs
	mkdir -p $(SG_FINAL)/logs $(SG_FINAL)/reports
	$(SG_ENV) BUILD_DIR=$(SG_DIR) NETLIST=$(SG_DIR)/1_synth.v ECO_PARASITICS_DIR=$(SG_PARASITICS)/parasitics \
	  CLOCK_SLEW_OUT=$(SG_DIR)/reports/clock_slew_sizes.txt CLOCK_SLEW_LIMIT_PS=$(SG_CLOCK_SLEW_LIMIT_PS) \
	  $(PNR) -log $(SG_DIR)/logs/11_clock_slew.log $(SG_SLEW_SCRIPT) > /dev/null \
	  || { tail -20 $(SG_DIR)/logs/11_clock_slew.log; exit 1; }
	@grep "^clock_slew:" $(SG_DIR)/logs/11_clock_slew.log
	$(SG_ENV) BUILD_DIR=$(SG_DIR) NETLIST=$(SG_DIR)/1_synth.v ECO_PARASITICS_DIR=$(SG_PARASITICS)/parasitics \
	  CLOCK_SLEW_LIST=$(SG_DIR)/reports/clock_slew_sizes.txt \
	  $(PNR) -log $(SG_DIR)/logs/11_hold_signoff.log $(SG_HOLD_SCRIPT) > /dev/null \
	  || { tail -20 $(SG_DIR)/logs/11_hold_signoff.log; exit 1; }

ifneq ($(BUILD_DIR),$(SG_FINAL))
$(SG_FINAL)/10_final.gds: $(SG_FINAL)/10_final.odb flow/lib/merge_gds.py
	$(PYTHON_EXE) flow/lib/merge_gds.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def $(SG_FINAL)/10_final.def --out $@ --lef $(CELL_LEF) --gds $(CELL_GDS)
endif

# Generic targets run on the 3.0 layout in a make of their own, with its
# databases taken as built and the constraints at 833 ps.
SG_MAKE = CLK_PERIOD_PS=$(SG_PERIOD_PS) $(MAKE) --no-print-directory BUILD_DIR=$(SG_DIR) FLOW_BLOCK=speed_grade \
	-o $(SG_DIR)/4_scan.odb
SG_FINAL_MAKE = CLK_PERIOD_PS=$(SG_PERIOD_PS) $(MAKE) --no-print-directory BUILD_DIR=$(SG_FINAL) FLOW_BLOCK=speed_grade \
	-o $(SG_FINAL)/10_final.odb
SG_RESET_X = RESET_X_SOURCES="$(SG_RTL_FILES) tb/sram/fakeram_256x128.v tb/sram/fakeram_256x64.v tb/cells/kit_cells.v $(LP_CELLS) $(SG_CELLS)"

.PHONY: speed-grade-final speed-grade-handoff speed-grade-ci signoff-speed-grade
# The plain SDCs count the port budgets from the register nearest the clock
# mean, and the receiver's window is narrow, so they are written on sign-off's
# extraction of the release layout: on the flow's, the reference register's
# arrival lay 2.4 ps from sign-off's budget and the read-back failed.
SG_FINAL_PARASITICS := $(SG_DIR)/final_parasitics

$(SG_DIR)/.final_parasitics.inputs: $(SG_FINAL)/10_final.gds FORCE
	@sha256sum $(SG_FINAL)/10_final.def signoff/$(BLOCK)_speed_grade.toml | sha256sum > $@.new.$(stamp_id)
	@if cmp -s $@.new.$(stamp_id) $@; then rm $@.new.$(stamp_id); else mv $@.new.$(stamp_id) $@; fi

$(SG_DIR)/.final_parasitics.done: $(SG_DIR)/.final_parasitics.inputs
	signoff run signoff/$(BLOCK)_speed_grade.toml --only parasitics -j $(FLOW_THREADS) --out $(SG_FINAL_PARASITICS) \
	  > $(SG_DIR)/logs/final_parasitics.log 2>&1 || { tail -5 $(SG_DIR)/logs/final_parasitics.log; exit 1; }
	touch $@

speed-grade-final: $(SG_FINAL)/10_final.gds $(SG_DIR)/.final_parasitics.done
	VIEW_SPEF_SLOW=$(SG_FINAL_PARASITICS)/parasitics/SS.spef VIEW_SPEF_FAST=$(SG_FINAL_PARASITICS)/parasitics/FF.spef \
	  $(SG_FINAL_MAKE) views
	CLOCK_DEF=$(SG_FINAL)/10_final.def SPEF_SLOW=$(SG_FINAL)/final.spef SPEF_FAST=$(SG_FINAL)/final.spef \
	  $(call run_layout_script,scripts/report_clock_tree.tcl) > $(SG_DIR)/reports/clock_tree.txt
	@grep "^slow\|^fast" $(SG_DIR)/reports/clock_tree.txt

speed-grade-handoff: speed-grade-final
	mkdir -p handoff/3.0
	cp $(addprefix $(SG_FINAL)/views/,$(ECO_VIEWS)) handoff/3.0/

# Layout picture of 3.0 for the README
.PHONY: speed-grade-picture
speed-grade-picture: $(SG_FINAL)/10_final.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_WIDTH=1600 LAYOUT_DEF=$(SG_FINAL)/10_final.def LAYOUT_PNG=$(SG_FINAL)/layout.png \
	  LAYOUT_HIDE="M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 Pad" \
	  openroad -exit -no_splash -threads 1 scripts/layout_picture.tcl > $(SG_DIR)/logs/picture.log 2>&1
	convert $(SG_FINAL)/layout.png -resize 720x doc/images/layout_3.0.png

# The 3.0 part of continuous integration: the flow through scan stitching,
# its floorplan and early checks, and the proof and checks of its netlist
speed-grade-ci: $(SG_DIR)/4_scan.v
	$(SG_MAKE) check-floorplan
	signoff run signoff/$(BLOCK)_speed_grade.toml --early $(SG_DIR)/4_scan.def -j $(FLOW_THREADS) \
	  --out $(CI_SIGNOFF_DIR)-speed-grade-early
	$(SG_MAKE) equiv RTL_FILES="$(SG_RTL_FILES)"
	$(SG_MAKE) check-netlist CHECK_NETLIST=$(SG_DIR)/4_scan.v
	$(MAKE) --no-print-directory check-macro-gates-bad
	$(SG_MAKE) reset-x-check reset-x-check-bad CHECKS_BUILD=$(SG_DIR)/checks $(SG_RESET_X)
	$(SG_MAKE) scan-shift-check-bad SCAN_NETLIST=$(SG_DIR)/4_scan.v SCAN_CHAINS=$(SG_DIR)/4_scan_chains.txt \
	  SCAN_BUILD=$(SG_DIR)/scan

# Release 3.0 sign-off: the project's checks on the routed 3.0 layout and its
# netlist, the sign-off run and the read-back
SIGNOFF_SG_OUT ?= build/signoff/$(BLOCK)_speed_grade
SIGNOFF_SG_ARGS ?= $(SIGNOFF_ARGS)

signoff-speed-grade: speed-grade-final
	$(SG_FINAL_MAKE) check-floorplan-routed ROUTED_CHAINS=$(SG_DIR)/6_cts_scan_chains.txt
	$(SG_FINAL_MAKE) check-views-lef
	$(SG_FINAL_MAKE) check-netlist CHECK_NETLIST=$(SG_FINAL)/final.v
	$(SG_FINAL_MAKE) scan-shift-check SCAN_NETLIST=$(SG_FINAL)/final.v SCAN_CHAINS=$(SG_DIR)/6_cts_scan_chains.txt \
	  SCAN_BUILD=$(SG_FINAL)/scan
	$(SG_FINAL_MAKE) reset-x-check CHECKS_BUILD=$(SG_FINAL)/checks $(SG_RESET_X)
	signoff run signoff/$(BLOCK)_speed_grade.toml -j $(FLOW_THREADS) --out $(SIGNOFF_SG_OUT) $(SIGNOFF_SG_ARGS)
	$(SG_FINAL_MAKE) check-views-timing SIGNOFF_REPORT=$(SIGNOFF_SG_OUT)/report.json

include low_power/checks.mk

# Release 3.1, the mended speed grade
# The patches in mend/ apply after the 3.0 patches to a copy under
# build/mend/src. The layout is new, with the flow of 3.0 (FLOW_BLOCK
# speed_grade), its outline, pins, pin order and clock.
MD_DIR := build/mend
MD_SRC := $(MD_DIR)/src
MD_PATCHES := $(sort $(wildcard mend/*.patch))
MD_RTL_FILES = $(sort $(wildcard $(MD_SRC)/rtl/*.v))

.PHONY: mend-sources mend-synth

$(MD_SRC)/.inputs: FORCE
	@mkdir -p $(MD_SRC)
	@find $(HOLD_COPIED) -type f | LC_ALL=C sort | xargs sha256sum | \
	  cat - $(HOLD_PATCHES) $(GAIN_PATCHES) $(LP_PATCHES) $(LP_CELLS) $(SG_PATCHES) $(SG_CELLS) $(MD_PATCHES) | \
	  sha256sum > $@.new.$(stamp_id)
	@if cmp -s $@.new.$(stamp_id) $@; then rm $@.new.$(stamp_id); else mv $@.new.$(stamp_id) $@; fi

$(MD_SRC)/.done: $(MD_SRC)/.inputs
	find $(MD_SRC) -mindepth 1 -maxdepth 1 ! -name .inputs -exec rm -rf {} +
	mkdir -p $(MD_SRC)/tests
	cp -r rtl tb model design.json $(MD_SRC)/
	cp -r tests/cases $(MD_SRC)/tests/
	for patch in $(HOLD_PATCHES) $(GAIN_PATCHES) $(LP_PATCHES) $(SG_PATCHES) $(MD_PATCHES); do \
	  patch -d $(MD_SRC) -p1 --quiet --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	cp $(LP_CELLS) $(SG_CELLS) $(MD_SRC)/tb/cells/
	touch $@

mend-sources: $(MD_SRC)/.done

$(MD_DIR)/.1_synth.inputs: $(MD_SRC)/.done FORCE
	@mkdir -p $(MD_DIR)/logs $(MD_DIR)/reports
	@{ sha256sum $(MD_RTL_FILES) tools/synth.tcl $(SDC_FILE); echo $(SG_PERIOD_PS); } | sha256sum > $@.new.$(stamp_id)
	@if cmp -s $@.new.$(stamp_id) $@; then rm $@.new.$(stamp_id); else mv $@.new.$(stamp_id) $@; fi

$(MD_DIR)/1_synth.v: $(MD_DIR)/.1_synth.inputs
	CLK_PERIOD_PS=$(SG_PERIOD_PS) $(call run_synth,$(MD_DIR),$(MD_RTL_FILES))

mend-synth: $(MD_DIR)/1_synth.v

$(eval $(call sg_stage,$(MD_DIR),2_floorplan,1_synth.v,flow/stages/2_floorplan.tcl))
$(eval $(call sg_stage,$(MD_DIR),3_place,2_floorplan.odb,flow/speed_grade/stages/3_place.tcl))
$(eval $(call sg_stage,$(MD_DIR),4_scan,3_place.odb,flow/stages/4_scan.tcl))
$(eval $(call sg_stage,$(MD_DIR),5_detail_place,4_scan.odb,flow/stages/5_detail_place.tcl))
$(eval $(call sg_stage,$(MD_DIR),6_cts,5_detail_place.odb,flow/stages/6_cts.tcl))
$(eval $(call sg_stage,$(MD_DIR),7_global_route,6_cts.odb,flow/speed_grade/stages/7_global_route.tcl))
$(eval $(call sg_stage,$(MD_DIR),8_detail_route,7_global_route.odb,flow/stages/8_detail_route.tcl))
$(eval $(call sg_stage,$(MD_DIR),9_hold_eco,8_detail_route.odb,flow/speed_grade/stages/9_hold_eco.tcl))
$(eval $(call sg_stage,$(MD_DIR),9_fill,9_hold_eco.odb,flow/stages/9_fill.tcl))
$(eval $(call sg_stage,$(MD_DIR),10_final,9_fill.odb,flow/stages/10_final.tcl))
$(MD_DIR)/.2_floorplan.inputs: $(LP_BASE)/10_final.odb

$(MD_DIR)/4_scan.v: $(MD_DIR)/4_scan.odb flow/stages/4_scan_netlist.tcl
	$(SG_ENV) BUILD_DIR=$(MD_DIR) NETLIST=$(MD_DIR)/1_synth.v $(PNR) -log $(MD_DIR)/logs/4_scan_netlist.log \
	  flow/stages/4_scan_netlist.tcl > /dev/null || { tail -20 $(MD_DIR)/logs/4_scan_netlist.log; exit 1; }

.PHONY: mend-place mend-cts mend-global-route mend-route mend-endpoints mend-endpoints-final mend-receiver-report
mend-place: $(MD_DIR)/4_scan.odb
mend-cts: $(MD_DIR)/6_cts.odb
mend-global-route: $(MD_DIR)/7_global_route.odb
mend-route: $(MD_DIR)/10_final.odb

mend-endpoints: $(MD_DIR)/3_place.odb
	$(call sg_endpoints,$(MD_DIR))
	cat $(MD_DIR)/reports/endpoints.rst

# Hold ECO on sign-off's parasitics, as in 3.0
MD_FINAL := $(MD_DIR)/final
MD_PARASITICS := $(MD_DIR)/signoff_parasitics

$(MD_DIR)/.signoff_parasitics.done: $(MD_DIR)/10_final.odb
	signoff run signoff/$(BLOCK)_mend.toml --only parasitics -D layout=mend -j $(FLOW_THREADS) \
	  --out $(MD_PARASITICS) > $(MD_DIR)/logs/signoff_parasitics.log 2>&1 || { tail -5 $(MD_DIR)/logs/signoff_parasitics.log; exit 1; }
	touch $@

$(MD_DIR)/.11_hold_signoff.inputs: $(MD_DIR)/.signoff_parasitics.done FORCE
	@{ sha256sum $(MD_DIR)/10_final.odb $(MD_PARASITICS)/parasitics/SS.spef $(MD_PARASITICS)/parasitics/FF.spef \
	  $(MD_PARASITICS)/parasitics/TT.spef $(SG_SLEW_SCRIPT) $(SG_HOLD_SCRIPT) $(SG_FLOW_SCRIPTS) $(SDC_FILE); \
	  echo $(SG_PERIOD_PS) $(SG_CLOCK_SLEW_LIMIT_PS); } | sha256sum > $@.new.$(stamp_id)
	@if cmp -s $@.new.$(stamp_id) $@; then rm $@.new.$(stamp_id); else mv $@.new.$(stamp_id) $@; fi

$(MD_FINAL)/10_final.odb: $(MD_DIR)/.11_hold_signoff.inputs
	mkdir -p $(MD_FINAL)/logs $(MD_FINAL)/reports
	$(SG_ENV) BUILD_DIR=$(MD_DIR) NETLIST=$(MD_DIR)/1_synth.v ECO_PARASITICS_DIR=$(MD_PARASITICS)/parasitics \
	  CLOCK_SLEW_OUT=$(MD_DIR)/reports/clock_slew_sizes.txt CLOCK_SLEW_LIMIT_PS=$(SG_CLOCK_SLEW_LIMIT_PS) \
	  $(PNR) -log $(MD_DIR)/logs/11_clock_slew.log $(SG_SLEW_SCRIPT) > /dev/null \
	  || { tail -20 $(MD_DIR)/logs/11_clock_slew.log; exit 1; }
	@grep "^clock_slew:" $(MD_DIR)/logs/11_clock_slew.log
	$(SG_ENV) BUILD_DIR=$(MD_DIR) NETLIST=$(MD_DIR)/1_synth.v ECO_PARASITICS_DIR=$(MD_PARASITICS)/parasitics \
	  CLOCK_SLEW_LIST=$(MD_DIR)/reports/clock_slew_sizes.txt RECEIVER_BALANCE=1 \
	  $(PNR) -log $(MD_DIR)/logs/11_hold_signoff.log $(SG_HOLD_SCRIPT) > /dev/null \
	  || { tail -20 $(MD_DIR)/logs/11_hold_signoff.log; exit 1; }

ifneq ($(BUILD_DIR),$(MD_FINAL))
$(MD_FINAL)/10_final.gds: $(MD_FINAL)/10_final.odb flow/lib/merge_gds.py
	$(PYTHON_EXE) flow/lib/merge_gds.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def $(MD_FINAL)/10_final.def --out $@ --lef $(CELL_LEF) --gds $(CELL_GDS)
endif

# Generic targets run on the 3.1 layout in a make of their own
MD_MAKE = CLK_PERIOD_PS=$(SG_PERIOD_PS) $(MAKE) --no-print-directory BUILD_DIR=$(MD_DIR) FLOW_BLOCK=speed_grade \
	-o $(MD_DIR)/4_scan.odb
MD_FINAL_MAKE = CLK_PERIOD_PS=$(SG_PERIOD_PS) $(MAKE) --no-print-directory BUILD_DIR=$(MD_FINAL) FLOW_BLOCK=speed_grade \
	-o $(MD_FINAL)/10_final.odb
MD_RESET_X = RESET_X_SOURCES="$(MD_RTL_FILES) tb/sram/fakeram_256x128.v tb/sram/fakeram_256x64.v tb/cells/kit_cells.v $(LP_CELLS) $(SG_CELLS)"

.PHONY: mend-final mend-handoff mend-ci signoff-mend mend-picture
MD_FINAL_PARASITICS := $(MD_DIR)/final_parasitics

$(MD_DIR)/.final_parasitics.inputs: $(MD_FINAL)/10_final.gds FORCE
	@sha256sum $(MD_FINAL)/10_final.def signoff/$(BLOCK)_mend.toml | sha256sum > $@.new.$(stamp_id)
	@if cmp -s $@.new.$(stamp_id) $@; then rm $@.new.$(stamp_id); else mv $@.new.$(stamp_id) $@; fi

$(MD_DIR)/.final_parasitics.done: $(MD_DIR)/.final_parasitics.inputs
	signoff run signoff/$(BLOCK)_mend.toml --only parasitics -j $(FLOW_THREADS) --out $(MD_FINAL_PARASITICS) \
	  > $(MD_DIR)/logs/final_parasitics.log 2>&1 || { tail -5 $(MD_DIR)/logs/final_parasitics.log; exit 1; }
	touch $@

mend-final: $(MD_FINAL)/10_final.gds $(MD_DIR)/.final_parasitics.done
	VIEW_SPEF_SLOW=$(MD_FINAL_PARASITICS)/parasitics/SS.spef VIEW_SPEF_FAST=$(MD_FINAL_PARASITICS)/parasitics/FF.spef \
	  $(MD_FINAL_MAKE) views
	CLOCK_DEF=$(MD_FINAL)/10_final.def SPEF_SLOW=$(MD_FINAL)/final.spef SPEF_FAST=$(MD_FINAL)/final.spef \
	  $(call run_layout_script,scripts/report_clock_tree.tcl) > $(MD_DIR)/reports/clock_tree.txt
	@grep "^slow\|^fast" $(MD_DIR)/reports/clock_tree.txt

mend-handoff: mend-final
	mkdir -p handoff/3.1
	cp $(addprefix $(MD_FINAL)/views/,$(ECO_VIEWS)) handoff/3.1/

mend-picture: $(MD_FINAL)/10_final.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_WIDTH=1600 LAYOUT_DEF=$(MD_FINAL)/10_final.def LAYOUT_PNG=$(MD_FINAL)/layout.png \
	  LAYOUT_HIDE="M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 Pad" \
	  openroad -exit -no_splash -threads 1 scripts/layout_picture.tcl > $(MD_DIR)/logs/picture.log 2>&1
	convert $(MD_FINAL)/layout.png -resize 720x doc/images/layout_3.1.png

# The 3.1 part of continuous integration: the flow through scan stitching,
# its floorplan and early checks, and the proof and checks of its netlist
mend-ci: $(MD_DIR)/4_scan.v
	$(MD_MAKE) check-floorplan
	signoff run signoff/$(BLOCK)_mend.toml --early $(MD_DIR)/4_scan.def -j $(FLOW_THREADS) \
	  --out $(CI_SIGNOFF_DIR)-mend-early
	$(MD_MAKE) equiv RTL_FILES="$(MD_RTL_FILES)"
	$(MD_MAKE) check-netlist CHECK_NETLIST=$(MD_DIR)/4_scan.v
	$(MAKE) --no-print-directory check-macro-gates-bad
	$(MD_MAKE) reset-x-check reset-x-check-bad CHECKS_BUILD=$(MD_DIR)/checks $(MD_RESET_X)
	$(MD_MAKE) scan-shift-check-bad SCAN_NETLIST=$(MD_DIR)/4_scan.v SCAN_CHAINS=$(MD_DIR)/4_scan_chains.txt \
	  SCAN_BUILD=$(MD_DIR)/scan

# Release 3.1 sign-off: the project's checks on the routed 3.1 layout and its
# netlist, the sign-off run and the read-back
SIGNOFF_MD_OUT ?= build/signoff/$(BLOCK)_mend
SIGNOFF_MD_ARGS ?= $(SIGNOFF_ARGS)

signoff-mend: mend-final
	$(MD_FINAL_MAKE) check-floorplan-routed ROUTED_CHAINS=$(MD_DIR)/6_cts_scan_chains.txt
	$(MD_FINAL_MAKE) check-views-lef
	$(MD_FINAL_MAKE) check-netlist CHECK_NETLIST=$(MD_FINAL)/final.v
	$(MD_FINAL_MAKE) scan-shift-check SCAN_NETLIST=$(MD_FINAL)/final.v SCAN_CHAINS=$(MD_DIR)/6_cts_scan_chains.txt \
	  SCAN_BUILD=$(MD_FINAL)/scan
	$(MD_FINAL_MAKE) reset-x-check CHECKS_BUILD=$(MD_FINAL)/checks $(MD_RESET_X)
	signoff run signoff/$(BLOCK)_mend.toml -j $(FLOW_THREADS) --out $(SIGNOFF_MD_OUT) $(SIGNOFF_MD_ARGS)
	$(MD_FINAL_MAKE) check-views-timing SIGNOFF_REPORT=$(SIGNOFF_MD_OUT)/report.json

# Receiver ports and setup endpoints of the 3.1 release layout, on the flow's
# extraction, for the run record
mend-receiver-report: mend-final
	$(SG_ENV) BUILD_DIR=$(MD_FINAL) REPORT_STAGE=10_final REPORT_SPEF=$(MD_FINAL)/final.spef \
	  REPORT_OUT=$(MD_FINAL)/reports/receiver.tsv $(PNR) -log $(MD_FINAL)/logs/receiver.log scripts/receiver_report.tcl \
	  > /dev/null || { tail -20 $(MD_FINAL)/logs/receiver.log; exit 1; }
	$(PYTHON_EXE) scripts/receiver_table.py $(MD_FINAL)/reports/receiver.tsv > $(MD_FINAL)/reports/receiver.rst
	cat $(MD_FINAL)/reports/receiver.rst

mend-endpoints-final: mend-final
	$(SG_ENV) BUILD_DIR=$(MD_FINAL) ENDPOINT_STAGE=10_final ENDPOINT_SPEF=$(MD_FINAL)/final.spef ENDPOINT_SLACK_PS=100 \
	  ENDPOINT_OUT=$(MD_FINAL)/reports/endpoints.tsv $(PNR) -log $(MD_FINAL)/logs/endpoints.log scripts/endpoint_table.tcl \
	  > /dev/null || { tail -20 $(MD_FINAL)/logs/endpoints.log; exit 1; }
	$(PYTHON_EXE) scripts/endpoint_table.py $(MD_FINAL)/reports/endpoints.tsv > $(MD_FINAL)/reports/endpoints.rst
	cat $(MD_FINAL)/reports/endpoints.rst
