# seam_aligner: synthesis, layout, hand-off views and sign-off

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

# Content stamps
# A stamp holds the hash of a step's inputs and is rewritten only when that
# hash changes, so a step reruns when its inputs change, not their dates.
define hash_inputs
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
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

$(VIEW_DIR)/.done: $(BUILD_DIR)/10_final.gds $(VIEW_INPUTS)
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

check-floorplan-routed: $(BUILD_DIR)/10_final.odb
	$(call floorplan_check,$(BUILD_DIR)/10_final.def,$(BUILD_DIR)/6_cts_scan_chains.txt,check_floorplan_routed)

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
# The steps run in this order and the first failure ends the run. The flow
# stops after scan stitching, so the netlist checks read that netlist.
CI_SIGNOFF_DIR ?= build/signoff/ci
CI_START := $(shell date +%s)

ci:
	signoff run signoff/$(BLOCK).toml --only lock,design,bench,mutants,coverage -j $(FLOW_THREADS) --out $(CI_SIGNOFF_DIR)
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory early EARLY_OUT=$(CI_SIGNOFF_DIR)-early
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory check-netlist reset-x-check reset-x-check-bad scan-shift-check-bad \
	  SCAN_NETLIST=$(BUILD_DIR)/4_scan.v CHECKS_BUILD=$(BUILD_DIR)/checks SCAN_BUILD=$(BUILD_DIR)/scan
	@echo "ci: passed in $$(($$(date +%s) - $(CI_START))) s"

# The project's own checks on the routed block first, then the whole
# sign-off run, and last the read-back of the plain SDCs against that run;
# the clock-tree report is for the run record.
SIGNOFF_OUT ?= build/signoff/$(BLOCK)

signoff: views check-floorplan check-floorplan-routed check-views-lef
	$(MAKE) --no-print-directory check-netlist CHECK_NETLIST=$(BUILD_DIR)/final.v
	$(MAKE) --no-print-directory scan-shift-check SCAN_NETLIST=$(BUILD_DIR)/final.v \
	  SCAN_CHAINS=$(BUILD_DIR)/6_cts_scan_chains.txt SCAN_BUILD=$(BUILD_DIR)/scan
	$(MAKE) --no-print-directory reset-x-check CHECKS_BUILD=$(BUILD_DIR)/checks
	CLOCK_DEF=$(BUILD_DIR)/10_final.def SPEF_SLOW=$(BUILD_DIR)/final.spef SPEF_FAST=$(BUILD_DIR)/final.spef \
	  $(call run_layout_script,scripts/report_clock_tree.tcl) > $(BUILD_DIR)/reports/clock_tree.txt
	signoff run signoff/$(BLOCK).toml -j $(FLOW_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory check-views-timing SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json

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

.PHONY: hold-sources hold-synth

$(HOLD_SRC)/.inputs: FORCE
	@mkdir -p $(HOLD_SRC)
	@find $(HOLD_COPIED) -type f | LC_ALL=C sort | xargs sha256sum | cat - $(HOLD_PATCHES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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

# Synthesis of the patched RTL, the netlist that the ECO copies its cones from
$(HOLD_DIR)/.1_synth.inputs: $(HOLD_SRC)/.done FORCE
	@mkdir -p $(HOLD_DIR)/logs $(HOLD_DIR)/reports
	@sha256sum $(HOLD_RTL_FILES) tools/synth.tcl $(SDC_FILE) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HOLD_DIR)/1_synth.v: $(HOLD_DIR)/.1_synth.inputs
	$(call run_synth,$(HOLD_DIR),$(HOLD_RTL_FILES))

hold-synth: $(HOLD_DIR)/1_synth.v

# ECO patch stage (eco_1_patch)

# ECO spares and scan stage (eco_2_spares)

# ECO repair, route, hold, fill, final stages and the views of 1.1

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
