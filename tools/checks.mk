# Reset check in the four-state simulator, included by the main Makefile

# The including Makefile keeps its own default goal wherever this file is included.
checks_default_goal := $(.DEFAULT_GOAL)

CHECKS_BUILD ?= build/checks
RESET_X_SOURCES = $(wildcard rtl/*.v) tb/sram/fakeram_256x128.v tb/sram/fakeram_256x64.v tb/cells/kit_cells.v
RESET_X_SEED ?= 1

.PHONY: reset-x-check reset-x-check-bad

reset-x-check:
	poppy sim $(RESET_X_SOURCES) tb/reset_x_tb.sv --top reset_x_tb --seed $(RESET_X_SEED)

# The stand-in top leaves pslverr unknown, so this target passes only when the
# bench fails on it with its own message.
reset-x-check-bad:
	@mkdir -p $(CHECKS_BUILD)
	@if poppy sim tests/cases/reset_x/seam_aligner_x.v tb/reset_x_tb.sv --top reset_x_tb --seed 1 \
	        > $(CHECKS_BUILD)/reset_x_bad.log 2>&1; then \
	    echo "reset-x-check-bad: the bench passed a top whose pslverr stays unknown"; \
	    exit 1; \
	fi
	@grep "reset-x:" $(CHECKS_BUILD)/reset_x_bad.log

.DEFAULT_GOAL := $(checks_default_goal)
