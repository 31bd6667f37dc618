# Changed endpoints of a functional ECO in eqcheck, included by the main Makefile after equiv.mk

# eqcheck compares two netlists, but refuses to pair registers once the new
# one has a register that the old one lacks ("INCONCLUSIVE (exit 2):
# unmatched-registers"), which every functional ECO brings. So both netlists
# are cut at their registers, clock gates and macros, and eqcheck compares the
# two combinational cuts output by output. A run that finds differences stops
# with the others undecided, so the points that differ come off both cuts and
# it runs again, until a round proves all that is left.
ECO_EQUIV_JOB := tools/eco_equiv.yaml
ECO_EQUIV_PATTERNS := tools/eco_equiv_log.tsv
ECO_EQUIV_ROUNDS ?= 8

# $(1) released netlist, $(2) patched netlist, $(3) work folder, $(4) endpoint list,
# $(5) more options of the parse step (the spares that a metal-only ECO may use).
# eqcheck runs in the real work folder with its inputs in in/, as in equiv.mk.
define eco_changed_endpoints
	@rm -rf $(3) && mkdir -p $(3)/in
	python3 scripts/eco_endpoints.py cut --old $(1) --new $(2) --liberty $(EQUIV_LIBS) \
	  --old-cut $(3)/in/old_1.v --new-cut $(3)/in/new_1.v --points $(3)/points.json
	@cd $$(realpath $(3)) || exit 1; \
	  for round in $$(seq 1 $(ECO_EQUIV_ROUNDS)); do \
	    sed -e "s|@ROUND@|$$round|g" -e "s|@LIBRARIES@|$(EQUIV_LIB_LIST)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	      -e "s|@WALL_S@|$(EQUIV_WALL_S)|" $(CURDIR)/$(ECO_EQUIV_JOB) > job_$$round.yaml; \
	    $(EQUIV) --config job_$$round.yaml > round_$$round.log 2>&1; echo $$? > round_$$round.status; \
	    grep -o "Verdict: .*" round_$$round.log | cut -c1-120; \
	    python3 $(CURDIR)/scripts/eco_endpoints.py round --points points.json --folder . --round $$round \
	      --patterns $(CURDIR)/$(ECO_EQUIV_PATTERNS); status=$$?; \
	    if [ $$status -eq 0 ]; then break; elif [ $$status -ne 3 ]; then exit 1; fi; \
	  done
	python3 scripts/eco_endpoints.py parse --points $(3)/points.json --folder $(3) --patterns $(ECO_EQUIV_PATTERNS) \
	  --out $(4) $(5)
endef
