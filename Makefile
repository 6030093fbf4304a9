# ------------------------------------------------------------------------------
# Makefile
# Engine build, checks and sign-off
# ------------------------------------------------------------------------------

SIGNOFF_JOBS ?= 4
CI           := build/ci

include tools/tools.mk
include tools/checks.mk
include scripts/targets.mk
include murphi/model.mk

.PHONY: ci ci-layout-early ci-early function-slice function-top bench \
        early-slice early-top

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The function checks run beside the slice's placement and the early checks.
# The layout steps run with -j1, since the flow's stages must not overlap.
ci:
	$(MAKE) -j 3 function-slice function-top ci-layout-early

ci-layout-early:
	$(MAKE) -j1 ci-early

function-slice:
	signoff run signoff/pfe_slice.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_JOBS) --out $(CI)/pfe_slice.function

function-top:
	signoff run signoff/pfe_top.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_JOBS) --out $(CI)/pfe_top.function

# Slice through global placement with its checks and equivalence proof, then
# the early constraint checks of both levels
ci-early: ci-slice
	$(MAKE) floorplan-fault
	$(MAKE) -j 2 early-slice early-top

early-slice:
	signoff run signoff/pfe_slice.toml --early build/pfe_slice/global.def \
	  -j $(SIGNOFF_JOBS) --out $(CI)/pfe_slice.early

early-top:
	$(MAKE) -j1 place-slice
	$(MAKE) -j1 synth-top
	signoff run signoff/pfe_top.toml --early build/pfe_top/synth/pfe_top.v \
	  -j $(SIGNOFF_JOBS) --out $(CI)/pfe_top.early

# ------------------------------------------------------------------------------
# Working checks
# ------------------------------------------------------------------------------

bench:
	signoff run signoff/pfe_top.toml --only lock,design,bench \
	  -j $(SIGNOFF_JOBS) --out $(CI)/pfe_top.bench

# The floorplan check must reject slice settings that route signals on M7
floorplan-fault:
	rm -rf build/faults/floorplan && mkdir -p build/faults/floorplan/flow/pfe_slice
	cp flow/pfe_slice/config.mk build/faults/floorplan/flow/pfe_slice/
	cd build/faults/floorplan && patch -s -p1 < $(CURDIR)/tests/faults/floorplan_top_layer.patch
	! python3 scripts/check_floorplan.py pfe_slice build/pfe_slice/global.def \
	    --config build/faults/floorplan/flow/pfe_slice/config.mk > build/faults/floorplan/check.log
	grep -q "FAIL  routing layers" build/faults/floorplan/check.log
