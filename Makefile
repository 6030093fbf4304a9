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
        early-slice early-top floorplan-fault signoff handoff bumps-check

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
# The slice's layout read against a configuration whose top routing layer is
# wrong: CI reads the placed slice, make signoff the routed one
FLOORPLAN_FAULT_DEF   ?= build/pfe_slice/global.def
FLOORPLAN_FAULT_STAGE ?= placed

floorplan-fault:
	rm -rf build/faults/floorplan && mkdir -p build/faults/floorplan/flow/pfe_slice
	cp flow/pfe_slice/config.mk build/faults/floorplan/flow/pfe_slice/
	cd build/faults/floorplan && patch -s -p1 < $(CURDIR)/tests/faults/floorplan_top_layer.patch
	test -f $(FLOORPLAN_FAULT_DEF)
	! python3 scripts/check_floorplan.py pfe_slice $(FLOORPLAN_FAULT_DEF) --stage $(FLOORPLAN_FAULT_STAGE) \
	    --config build/faults/floorplan/flow/pfe_slice/config.mk > build/faults/floorplan/check.log
	grep -q "FAIL  routing layers" build/faults/floorplan/check.log

# ------------------------------------------------------------------------------
# Sign-off and hand-off
# ------------------------------------------------------------------------------

# Every level from the committed files to GDS, the sign-off command on each,
# then the project's own checks on the final netlists and the IDCODE fields
# on the RTL
FINAL_SLICE := build/signoff/pfe_slice/layout/final.v
FINAL_TOP   := build/signoff/pfe_top/layout/final.v

signoff:
	$(MAKE) -j1 route-slice
	$(MAKE) -j1 route-top
	$(MAKE) bumps-check
	-signoff run signoff/pfe_slice.toml -j $(SIGNOFF_JOBS)
	-signoff run signoff/pfe_top.toml -j $(SIGNOFF_JOBS)
	$(MAKE) -k checks-netlist idcode-rtl check-faults NETLIST_SLICE=$(FINAL_SLICE) NETLIST_TOP=$(FINAL_TOP)
	$(MAKE) floorplan-fault FLOORPLAN_FAULT_DEF=build/pfe_slice/final.def FLOORPLAN_FAULT_STAGE=routed
	$(MAKE) -k -j 4 targets
	$(MAKE) -k targets-faults

# Views for chip integration, collected from the last build
HANDOFF := build/handoff

handoff:
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/sdc
	cp build/pfe_top/final.gds $(HANDOFF)/pfe_top.gds
	cp build/pfe_slice/final.gds $(HANDOFF)/pfe_slice.gds
	cp build/pfe_slice/views/pfe_slice.lef build/pfe_slice/views/pfe_slice_*.lib $(HANDOFF)/
	cp $(FINAL_SLICE) $(HANDOFF)/pfe_slice.v
	cp $(FINAL_TOP) $(HANDOFF)/pfe_top.v
	for corner in SS TT FF; do \
	  cp build/signoff/pfe_slice/parasitics/$$corner.spef $(HANDOFF)/pfe_slice_$$corner.spef && \
	  cp build/signoff/pfe_top/parasitics/$$corner.spef $(HANDOFF)/pfe_top_$$corner.spef || exit 1; \
	done
	cp constraints/pfe_slice.*.sdc constraints/pfe_slice.sdc constraints/pfe_top.*.sdc constraints/pfe_top.sdc $(HANDOFF)/sdc/
	cp build/pfe_slice/scan_chains.json $(HANDOFF)/pfe_slice.chains.json
	cp build/pfe_top/scan_chains.json $(HANDOFF)/pfe_top.chains.json
	cp doc/interface.rst $(HANDOFF)/registers.rst

# The sign-off's feed points must be the ones the top's grid script placed
BUMPS := build/pfe_top/results/asap7/pfe_top/base/bumps.toml

bumps-check:
	grep '^sources' signoff/pfe_top.bumps.toml | cmp - $(BUMPS)
