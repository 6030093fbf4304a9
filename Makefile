# ------------------------------------------------------------------------------
# Makefile
# Engine build, checks and sign-off
# ------------------------------------------------------------------------------

SIGNOFF_JOBS ?= 4
CI           := build/ci

include tools/tools.mk
include tools/grade.mk
include tools/checks.mk
include tools/mutants.mk
include scripts/targets.mk
include murphi/model.mk

.PHONY: ci ci-layout-early ci-early function-slice function-top bench handoff-views \
        early-slice early-top floorplan-fault signoff signoff-verdicts signoff-verdicts-fault bumps-check \
        function-grade targets-1ghz targets-faults-1ghz

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The function checks run beside the slice's placement and the early checks.
# The layout steps run with -j1, since the flow's stages must not overlap.
ci:
	$(MAKE) -j 4 function-slice function-top function-grade ci-layout-early

ci-layout-early:
	$(MAKE) -j1 ci-early

function-slice:
	signoff run signoff/pfe_slice.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_JOBS) --out $(CI)/pfe_slice.function

function-top:
	signoff run signoff/pfe_top.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_JOBS) --out $(CI)/pfe_top.function

# The 1.0 GHz grade's descriptions, its bench at the grade's period and the
# lock of both its configurations
function-grade: grade-source
	signoff run signoff/pfe_top_1ghz.toml --only lock,design,bench \
	  -j $(SIGNOFF_JOBS) --out $(CI)/pfe_top_1ghz.function
	signoff run signoff/pfe_slice_1ghz.toml --only lock,design \
	  -j $(SIGNOFF_JOBS) --out $(CI)/pfe_slice_1ghz.function

# The slice through global placement in the layout's own folder and settings,
# with its checks and equivalence proof, then the early constraint checks of
# both levels at both clocks
ci-early:
	$(MAKE) grade-run-ci-slice
	$(MAKE) floorplan-fault
	$(MAKE) -j 2 early-slice early-top

early-slice:
	signoff run signoff/pfe_slice.toml --early $(GRADE)/pfe_slice/global.def \
	  -j $(SIGNOFF_JOBS) --out $(CI)/pfe_slice.early
	signoff run signoff/pfe_slice_1ghz.toml --early $(GRADE)/pfe_slice/global.def \
	  -j $(SIGNOFF_JOBS) --out $(CI)/pfe_slice_1ghz.early

# The slice's sign-off views need the routed slice, so the top's early check
# reads the views of the placed slice
early-top:
	$(MAKE) -j1 grade-run-place-slice
	$(MAKE) -j1 grade-run-synth-top
	signoff run signoff/pfe_top.toml --early $(GRADE)/pfe_top/synth/pfe_top.v \
	  -j $(SIGNOFF_JOBS) --out $(CI)/pfe_top.early
	signoff run signoff/pfe_top_1ghz.toml --early $(GRADE)/pfe_top/synth/pfe_top.v \
	  -j $(SIGNOFF_JOBS) --out $(CI)/pfe_top_1ghz.early

# ------------------------------------------------------------------------------
# Working checks
# ------------------------------------------------------------------------------

bench:
	signoff run signoff/pfe_top.toml --only lock,design,bench \
	  -j $(SIGNOFF_JOBS) --out $(CI)/pfe_top.bench

# The floorplan check must reject slice settings that route signals on M7
# The slice's layout read against a configuration whose top routing layer is
# wrong: CI reads the placed slice, make signoff the routed one
FLOORPLAN_FAULT_DEF   ?= $(GRADE)/pfe_slice/global.def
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
# Sign-off
# ------------------------------------------------------------------------------

# Both levels from the committed files to GDS, laid out once at the 1.0 GHz
# grade's clock, then the sign-off command on each level at both clocks, and
# the project's own checks, targets and spare checks on the final netlists
# and layouts, each with its bad inputs
signoff:
	$(MAKE) grade
	$(MAKE) bumps-check
	$(MAKE) grade-slice-views
	$(MAKE) -j $(SIGNOFF_WAVE) -O signoff-whole-pfe_slice signoff-whole-pfe_slice_1ghz
	$(MAKE) -j $(SIGNOFF_WAVE) -O signoff-whole-pfe_top signoff-whole-pfe_top_1ghz
	$(MAKE) -k checks-1ghz check-faults-1ghz
	$(MAKE) floorplan-fault FLOORPLAN_FAULT_DEF=$(GRADE)/pfe_slice/final.def FLOORPLAN_FAULT_STAGE=routed
	$(MAKE) -k -j 4 targets-1ghz
	$(MAKE) -k targets-faults-1ghz
	$(MAKE) -k spares-1ghz spares-faults-1ghz grade-spare-list grade-spare-list-check
	$(MAKE) -k -j 4 spares-clock-1ghz
	$(MAKE) -k spares-clock-fault-1ghz
	$(MAKE) -k mutant-proofs mutant-proofs-faults
	$(MAKE) signoff-verdicts-fault
	$(MAKE) signoff-verdicts

# Whole sign-off runs, the slices' before the tops', whose level check reads
# them. SIGNOFF_WAVE runs that many of a wave side by side, each at
# SIGNOFF_JOBS; a run that fails does not stop the others.
SIGNOFF_WAVE ?= 1

signoff-whole-%:
	-signoff run signoff/$*.toml -j $(SIGNOFF_JOBS)

# Each whole run above may fail without stopping the steps after it, so the
# target ends by failing on any verdict but PASS, or on a missing report
SIGNOFF_NAMES := pfe_slice pfe_top pfe_slice_1ghz pfe_top_1ghz

signoff-verdicts:
	failed=0; for name in $(SIGNOFF_NAMES); do \
	  verdict=$$(python3 -c "import json; print(json.load(open('$(SIGNOFF_OUT)/$$name/report.json'))['verdict'])") \
	    || verdict=unread; \
	  echo "$$name: $$verdict"; test "$$verdict" = PASS || failed=1; \
	done; test $$failed = 0

# Bad inputs: one run's report says FAIL, another's is missing
VERDICT_FAULTS := $(BUILD)/faults/verdicts

signoff-verdicts-fault:
	rm -rf $(VERDICT_FAULTS) && mkdir -p $(VERDICT_FAULTS)/pfe_slice
	echo '{"verdict": "FAIL"}' > $(VERDICT_FAULTS)/pfe_slice/report.json
	! $(MAKE) --no-print-directory signoff-verdicts SIGNOFF_OUT=$(VERDICT_FAULTS) SIGNOFF_NAMES=pfe_slice \
	  > $(VERDICT_FAULTS)/fail.log 2>&1
	grep -q '^pfe_slice: FAIL$$' $(VERDICT_FAULTS)/fail.log
	! $(MAKE) --no-print-directory signoff-verdicts SIGNOFF_OUT=$(VERDICT_FAULTS) SIGNOFF_NAMES=pfe_top \
	  > $(VERDICT_FAULTS)/missing.log 2>&1
	grep -q '^pfe_top: unread$$' $(VERDICT_FAULTS)/missing.log
	@echo "signoff-verdicts-fault: both bad inputs failed"

# The same targets on the 1.0 GHz grade's engine, from the layouts and
# reports that tools/checks.mk names for the grade. Flat timing reads the
# project's constraints, so every session gets the grade's variables and must
# find the grade's period in them, and the IR sum is held at the grade's
# clock. The SLVT, cell, floorplan and chain limits are the releases', and
# the cell counts leave the grade's spare cells out.
GRADE_TARGETS ?= $(BUILD)/targets-1ghz

grade_targets = $(MAKE) --no-print-directory -k TARGETS_OUT=$(GRADE_TARGETS) \
                  TARGETS_PERIOD_PS=$(GRADE_PERIOD_PS) FLAT_ENV='$(GRADE_VARS)' TARGETS_SPARES=1 \
                  SLICE_DEF=$(GRADE_SLICE_WORK)/final.def TOP_DEF=$(GRADE_TOP_WORK)/final.def \
                  SLICE_LEF=$(GRADE_SLICE_WORK)/views/pfe_slice.lef \
                  SLICE_CHAINS=$(GRADE_SLICE_WORK)/scan_chains.json TOP_CHAINS=$(GRADE_TOP_WORK)/scan_chains.json \
                  SLICE_REPORT=$(GRADE_SLICE_SIGNOFF)/report.json TOP_REPORT=$(GRADE_TOP_SIGNOFF)/report.json \
                  SLICE_FINAL_V=$(GRADE_SLICE_SIGNOFF)/layout/final.v TOP_FINAL_V=$(GRADE_TOP_SIGNOFF)/layout/final.v \
                  SLICE_SPEF_SS=$(GRADE_SLICE_SIGNOFF)/parasitics/SS.spef SLICE_SPEF_FF=$(GRADE_SLICE_SIGNOFF)/parasitics/FF.spef \
                  TOP_SPEF_SS=$(GRADE_TOP_SIGNOFF)/parasitics/SS.spef TOP_SPEF_FF=$(GRADE_TOP_SIGNOFF)/parasitics/FF.spef

targets-1ghz:
	test -n "$(GRADE_PERIOD_PS)"
	$(grade_targets) targets

# Bad inputs against the limits that the grade changes: the IR sum at the
# grade's clock, the late slice clock at the grade's period, a flat session
# without the grade's variables, and a cell report of another layout than
# the one whose spares are counted apart. The flat runs share one parasitics
# file, so they run one after the other.
targets-faults-1ghz:
	test -n "$(GRADE_PERIOD_PS)"
	$(grade_targets) -j1 target-ir-period-fault flat-timing-fault flat-period-fault target-cells-spares-fault

# ------------------------------------------------------------------------------
# 1.0 GHz grade: spare cells
# ------------------------------------------------------------------------------

# Both levels' spare groups against the plan, on the grade's routed layouts
# unless the variables point elsewhere, and the spare lists that a metal fix
# reads, written beside the grade's hand-off views
SPARES_OUT          ?= $(BUILD)/spares
SPARES_SLICE_DEF    ?= $(GRADE_SLICE_WORK)/final.def
SPARES_TOP_DEF      ?= $(GRADE_TOP_WORK)/final.def
SPARES_SLICE_CHAINS ?= $(dir $(SPARES_SLICE_DEF))scan_chains.json
SPARES_TOP_CHAINS   ?= $(dir $(SPARES_TOP_DEF))scan_chains.json
SPARES_REVISION     ?=
SPARE_LISTS         ?= $(GRADE)/handoff

.PHONY: spares-1ghz spares-faults-1ghz spare-cell-fault spare-list-fault grade-spare-list grade-spare-list-check

spares-1ghz:
	status=0; \
	python3 $(PROJECT)/scripts/check_spares.py --def $(SPARES_SLICE_DEF) --chains $(SPARES_SLICE_CHAINS) \
	  --lef $(CELL_LEFS) || status=1; \
	python3 $(PROJECT)/scripts/check_spares.py --def $(SPARES_TOP_DEF) --chains $(SPARES_TOP_CHAINS) \
	  --lef $(CELL_LEFS) $(if $(SPARES_REVISION),--revision-ties $(SPARES_REVISION)) || status=1; \
	exit $$status

grade-spare-list: $(SPARE_LISTS)/pfe_slice.spares.csv $(SPARE_LISTS)/pfe_top.spares.csv

$(SPARE_LISTS)/pfe_slice.spares.csv: $(SPARES_SLICE_DEF) $(PROJECT)/scripts/spare_list.py
	mkdir -p $(@D)
	python3 $(PROJECT)/scripts/spare_list.py write --def $< --lef $(CELL_LEFS) -o $@

$(SPARE_LISTS)/pfe_top.spares.csv: $(SPARES_TOP_DEF) $(PROJECT)/scripts/spare_list.py
	mkdir -p $(@D)
	python3 $(PROJECT)/scripts/spare_list.py write --def $< --lef $(CELL_LEFS) -o $@

# Pictures of both levels' placement with the spare groups marked, from the
# DEFs written after detailed placement (doc/images)
SPARE_PICTURE_LEFS = $(CELL_LEFS) $(KIT)/lef/fakeregfile_128x64.lef $(KIT)/lef/fakeram_256x64.lef \
                     $(KIT)/lef/fakeram7_64x256.lef $(GRADE)/pfe_slice/views/pfe_slice.lef

.PHONY: grade-spare-pictures

grade-spare-pictures:
	for level in pfe_slice pfe_top; do \
	  QT_QPA_PLATFORM=offscreen klayout -zz -r $(PROJECT)/scripts/placement_picture.py \
	    -rd def=$(GRADE)/$$level/placed.def -rd lefs="$(SPARE_PICTURE_LEFS)" \
	    -rd png=$(PROJECT)/doc/images/$${level}_1ghz_spares.png -rd width=1000 || exit 1; \
	done

# Each list read back against its layout
grade-spare-list-check:
	status=0; \
	python3 $(PROJECT)/scripts/spare_list.py check --def $(SPARES_SLICE_DEF) --lef $(CELL_LEFS) \
	  --list $(SPARE_LISTS)/pfe_slice.spares.csv || status=1; \
	python3 $(PROJECT)/scripts/spare_list.py check --def $(SPARES_TOP_DEF) --lef $(CELL_LEFS) \
	  --list $(SPARE_LISTS)/pfe_top.spares.csv || status=1; \
	exit $$status

# The slice's layout without one flop of group g03, and a list of the
# slice's spares with one of them a row higher than it is placed. The
# unchanged list must pass first, so that the failure is the fault's.
spares-faults-1ghz: spare-cell-fault spare-list-fault

spares-faults-1ghz spare-cell-fault spare-list-fault: TARGETS_OUT = $(SPARES_OUT)

spare-cell-fault:
	mkdir -p $(SPARES_OUT)/faults
	awk -f $(FAULTS)/spare_cell_deleted.awk $(SPARES_SLICE_DEF) > $(SPARES_OUT)/faults/spare_cell_deleted.def
	! cmp -s $(SPARES_SLICE_DEF) $(SPARES_OUT)/faults/spare_cell_deleted.def
	$(call rejects,spare_cell,^spare_groups_slice: FAIL 11 complete,\
	  python3 $(PROJECT)/scripts/check_spares.py --def $(SPARES_OUT)/faults/spare_cell_deleted.def \
	  --chains $(SPARES_SLICE_CHAINS) --lef $(CELL_LEFS))
	grep '^  group g03: flop 1 of 2$$' $(SPARES_OUT)/faults/spare_cell.log \
	  || { echo "spare_cell: failed without 'group g03: flop 1 of 2'"; false; }

spare-list-fault:
	mkdir -p $(SPARES_OUT)/faults
	python3 $(PROJECT)/scripts/spare_list.py write --def $(SPARES_SLICE_DEF) --lef $(CELL_LEFS) \
	  -o $(SPARES_OUT)/faults/pfe_slice.spares.csv
	python3 $(PROJECT)/scripts/spare_list.py check --def $(SPARES_SLICE_DEF) --lef $(CELL_LEFS) \
	  --list $(SPARES_OUT)/faults/pfe_slice.spares.csv > $(SPARES_OUT)/faults/spare_list_unchanged.log \
	  || { cat $(SPARES_OUT)/faults/spare_list_unchanged.log; echo "spare_list: the unchanged list fails"; false; }
	awk -f $(FAULTS)/spare_list_moved.awk $(SPARES_OUT)/faults/pfe_slice.spares.csv > $(SPARES_OUT)/faults/spare_list_moved.csv
	$(call rejects,spare_list,^spare_list_slice_places: FAIL 1 differ,\
	  python3 $(PROJECT)/scripts/spare_list.py check --def $(SPARES_SLICE_DEF) --lef $(CELL_LEFS) \
	  --list $(SPARES_OUT)/faults/spare_list_moved.csv)

# The README's picture of the engine, metals M2 to M6, from the routed top
.PHONY: layout-picture

layout-picture: $(GRADE)/pfe_top/final.gds
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(PROJECT)/scripts/layout_picture.py -rd gds=$< \
	  -rd lyp=$(KIT)/KLayout/asap7.lyp -rd png=$(PROJECT)/doc/images/pfe_top.png -rd width=800 -rd upto=M6

# The sign-off's feed points must be the ones the top's grid script placed
BUMPS := $(GRADE)/pfe_top/results/asap7/pfe_top/base/bumps.toml

bumps-check:
	grep '^sources' signoff/pfe_top.bumps.toml | cmp - $(BUMPS)

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# Views for chip integration, each written again when the routed layout that
# it comes from changes. The layout sessions that write most of them are in
# tools/tools.mk, and build/handoff/ holds the views alone.
HANDOFF_LEVELS := pfe_slice pfe_top
HANDOFF_MODES  := func shift capture bist
HANDOFF_VIEWS  := $(HANDOFF)/pfe_top.gds $(HANDOFF)/pfe_slice.gds $(HANDOFF)/pfe_slice.lef $(HANDOFF)/pfe_top.lef \
                  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level).v $(HANDOFF)/$(level).pg.v \
                    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).lib $(HANDOFF)/$(level)_$(corner).spef) \
                    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(level).$(mode).sdc) \
                    $(HANDOFF)/$(level).chains.json) \
                  $(HANDOFF)/registers.rst \
                  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_TEST_MODES), \
                    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(mode)_$(corner).lib)))

# The slice is routed first, because the top is synthesized with the routed
# slice's views. tools/grade.mk runs these rules in the layout's folder
# (make grade-handoff).
.NOTPARALLEL: handoff-views

handoff-views: $(SLICE_GDS) $(HANDOFF_TOP_GDS) $(HANDOFF_VIEWS)

$(HANDOFF)/pfe_slice.gds: $(SLICE_GDS)
	mkdir -p $(@D) && cp $< $@

$(HANDOFF)/pfe_top.gds: $(HANDOFF_TOP_GDS)
	mkdir -p $(@D) && cp $< $@

$(HANDOFF)/pfe_slice.lef: $(BUILD)/pfe_slice/views/pfe_slice.lef
	mkdir -p $(@D) && cp $< $@

# Libraries of the kit and the memories at each corner
KIT_CORNER_SS      := $(SLOW_LIBS)
KIT_CORNER_TT      := $(TYP_LIBS)
KIT_CORNER_FF      := $(FAST_LIBS)
memories_pfe_slice := $(NLDM)/fakeregfile_128x64.lib
memories_pfe_top   := $(TOP_MEMORIES)

# The slow corner's libraries of a level, the slice's view from a hand-off folder
# $(call slow_libs,level,folder)
slow_libs = $(KIT_CORNER_SS) $(memories_$(1)) $(if $(filter pfe_top,$(1)),$(2)/pfe_slice_SS.lib)

# Constraints of each mode, resolved on the final netlist with the slow
# corner's parasitics. scripts/handoff_sdc.tcl gives the reason for sta.
# $(call handoff_sdc,level,mode)
define handoff_sdc
	mkdir -p $(HANDOFF)/sdc $(BUILD)/$(1)/handoff
	cd $(BUILD)/$(1)/handoff && SDC_LIBS='$(call slow_libs,$(1),$(HANDOFF))' SDC_NETLIST=$(HANDOFF)/$(1).v \
	  SDC_LEVEL=$(1) SDC_SPEF=$(HANDOFF)/$(1)_SS.spef SDC_PROJECT=$(PROJECT)/constraints/$(1).$(2).sdc \
	  SDC_OUT=$(HANDOFF)/sdc/$(1).$(2).sdc sta -no_init -threads $(THREADS) -exit $(PROJECT)/scripts/handoff_sdc.tcl \
	  > sdc_$(2).log 2>&1 || (tail -5 sdc_$(2).log; false)
endef

$(HANDOFF)/sdc/pfe_slice.%.sdc: $(HANDOFF)/pfe_slice.v $(HANDOFF)/pfe_slice_SS.spef $(PROJECT)/constraints/pfe_slice.%.sdc \
                                $(PROJECT)/constraints/pfe_slice.sdc $(PROJECT)/scripts/handoff_sdc.tcl
	$(call handoff_sdc,pfe_slice,$*)

$(HANDOFF)/sdc/pfe_top.%.sdc: $(HANDOFF)/pfe_top.v $(HANDOFF)/pfe_top_SS.spef $(HANDOFF)/pfe_slice_SS.lib \
                              $(PROJECT)/constraints/pfe_top.%.sdc $(PROJECT)/constraints/pfe_top.sdc \
                              $(PROJECT)/scripts/handoff_sdc.tcl
	$(call handoff_sdc,pfe_top,$*)

# Chain definitions traced in the final netlists, held to the layout's own
$(BUILD)/pfe_slice/scan_chains.json: $(SLICE_GDS)
$(BUILD)/pfe_top/scan_chains.json: $(TOP_GDS)

CHAIN_TRACE := python3 $(PROJECT)/scripts/handoff_chains.py

$(HANDOFF)/pfe_slice.chains.json: $(HANDOFF)/pfe_slice.v $(BUILD)/pfe_slice/scan_chains.json \
                                  $(PROJECT)/scripts/handoff_chains.py
	$(CHAIN_TRACE) write --netlist $< --liberty $(SLICE_LIBS) \
	  --layout-chains $(BUILD)/pfe_slice/scan_chains.json -o $@

$(HANDOFF)/pfe_top.chains.json: $(HANDOFF)/pfe_top.v $(HANDOFF)/pfe_slice.v $(HANDOFF_TOP_WORK)/scan_chains.json \
                                $(BUILD)/pfe_slice/scan_chains.json $(PROJECT)/scripts/handoff_chains.py
	$(CHAIN_TRACE) write --netlist $< --block-netlist $(HANDOFF)/pfe_slice.v \
	  --liberty $(SLOW_LIBS) $(TOP_MEMORIES) $(NLDM)/fakeregfile_128x64.lib \
	  --layout-chains $(HANDOFF_TOP_WORK)/scan_chains.json --block-layout-chains $(BUILD)/pfe_slice/scan_chains.json -o $@

# Engine abstract. The open layers follow the drawn shapes of the routed top
# and, in each slice, of the slice's own layout, which the slice's abstract
# does not show. Layouts are read as DEF.
LAYOUT_TOP_LEFS   := $(CELL_LEFS) $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram7_64x256.lef \
                     $(BUILD)/pfe_slice/views/pfe_slice.lef
LAYOUT_SLICE_LEFS := $(CELL_LEFS) $(KIT)/lef/fakeregfile_128x64.lef
LAYOUT_TOP_DEF    ?= $(HANDOFF_TOP_WORK)/final.def
LAYOUT_SLICE_DEF  ?= $(BUILD)/pfe_slice/final.def
ABSTRACT_SCRIPTS  := $(PROJECT)/flow/handoff_abstract.tcl $(PROJECT)/flow/abstract_shapes.tcl

$(HANDOFF)/pfe_top.lef: $(LAYOUT_TOP_DEF) $(LAYOUT_SLICE_DEF) $(ABSTRACT_SCRIPTS)
	mkdir -p $(@D) $(BUILD)/pfe_top/handoff
	cd $(BUILD)/pfe_top/handoff && PFE_TOP_LEFS='$(LAYOUT_TOP_LEFS)' PFE_TOP_DEF=$(LAYOUT_TOP_DEF) \
	  PFE_SLICE_LEFS='$(LAYOUT_SLICE_LEFS)' PFE_SLICE_DEF=$(LAYOUT_SLICE_DEF) PFE_LEF=$@ \
	  openroad -no_init -threads $(THREADS) -exit $(PROJECT)/flow/handoff_abstract.tcl > abstract.log 2>&1 \
	  || (tail -30 abstract.log; false)
	grep FLW-096 $(BUILD)/pfe_top/handoff/abstract.log

# The TAP and BIST register map stays in the interface document
$(HANDOFF)/registers.rst: $(PROJECT)/doc/interface.rst
	mkdir -p $(@D) && cp $< $@

# ------------------------------------------------------------------------------
# Hand-off read-back
# ------------------------------------------------------------------------------

# The checks open the views in HANDOFF_CHECK and never build one, so a
# missing or broken view fails its check. They run past a failure, four
# sessions at a time and each on one thread.
HANDOFF_CHECK ?= $(HANDOFF)
CHECK_OUT     ?= $(BUILD)/handoff_check

GDS_CHECK     := check-handoff-gds
LEF_CHECKS    := $(foreach level,$(HANDOFF_LEVELS),check-handoff-lef-$(level))
VIEW_CHECKS   := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),check-handoff-views-$(level)-$(corner) \
                   $(foreach mode,$(HANDOFF_TEST_MODES),check-handoff-views-$(level)-$(mode)-$(corner))))
SDC_CHECKS    := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),check-handoff-sdc-$(level)-$(mode)))
CHAIN_CHECKS  := $(foreach level,$(HANDOFF_LEVELS),check-handoff-chains-$(level))
TIMING_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),check-handoff-timing-$(level)-$(corner) \
                   $(foreach mode,$(HANDOFF_TEST_MODES),check-handoff-timing-$(level)-$(mode)-$(corner))))

.PHONY: handoff-check handoff-check-faults handoff-sdc-fault handoff-chains-fault handoff-timing-fault \
        handoff-crossing-fault handoff-hidden-fault $(GDS_CHECK) \
        $(LEF_CHECKS) $(VIEW_CHECKS) $(SDC_CHECKS) $(CHAIN_CHECKS) $(TIMING_CHECKS)

# Named with handoff on one command line, the checks wait for the views
handoff-check: | $(filter handoff,$(MAKECMDGOALS))
	$(MAKE) --no-print-directory -k -j 4 -O $(GDS_CHECK) $(LEF_CHECKS) $(VIEW_CHECKS) $(SDC_CHECKS) $(CHAIN_CHECKS) \
	  $(TIMING_CHECKS)

# The timing view of a level, mode and corner
# $(call view_lib,level,mode,corner)
view_lib = $(HANDOFF_CHECK)/$(1)_$(if $(filter-out func,$(2)),$(2)_)$(3).lib

# The hand-off's own Liberty files of each level in a mode at a corner
views_pfe_slice = $(call view_lib,pfe_slice,$(1),$(2))
views_pfe_top   = $(call view_lib,pfe_slice,$(1),$(2)) $(call view_lib,pfe_top,$(1),$(2))

# Level, mode and corner of a check's name, whose mode is left out for func
check_level  = $(firstword $(subst -, ,$(1)))
check_mode   = $(if $(word 3,$(subst -, ,$(1))),$(word 2,$(subst -, ,$(1))),func)
check_corner = $(lastword $(subst -, ,$(1)))

# A check passes when its session ends with status 0, which each script gives
# only after every line that it prints has passed
# $(call check_session,log,command)
define check_session
	mkdir -p $(CHECK_OUT)
	cd $(CHECK_OUT) && { $(2); } > $(1).log 2>&1; status=$$?; \
	grep -E '^(\S+: (PASS|FAIL) |  )' $(1).log; \
	test $$status = 0 || { echo "$(1): ended with status $$status, see $(CHECK_OUT)/$(1).log"; false; }
endef

$(GDS_CHECK):
	$(call check_session,gds,python3 $(PROJECT)/scripts/check_handoff_gds.py --top $(HANDOFF_CHECK)/pfe_top.gds \
	  --block $(HANDOFF_CHECK)/pfe_slice.gds --top-netlist $(HANDOFF_CHECK)/pfe_top.v)

# Abstracts and netlists with supplies, linked in openroad against the LEF
KIT_LEFS  := $(CELL_LEFS) $(KIT)/lef/fakeregfile_128x64.lef $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram7_64x256.lef
lefs_pfe_slice  := $(HANDOFF_CHECK)/pfe_slice.lef
lefs_pfe_top    := $(HANDOFF_CHECK)/pfe_slice.lef $(HANDOFF_CHECK)/pfe_top.lef
bands_pfe_slice := 1
bands_pfe_top   := 0
layout_pfe_top  := LEF_TOP_LEFS='$(LAYOUT_TOP_LEFS)' LEF_TOP_DEF=$(LAYOUT_TOP_DEF) \
                   LEF_SLICE_LEFS='$(LAYOUT_SLICE_LEFS)' LEF_SLICE_DEF=$(LAYOUT_SLICE_DEF)

$(LEF_CHECKS): check-handoff-lef-%:
	$(call check_session,lef_$*,LEF_LEVEL=$* LEF_LABEL=lef_$* LEF_KIT_LEFS='$(KIT_LEFS)' \
	  LEF_HANDOFF_LEFS='$(lefs_$*)' LEF_BANDS=$(bands_$*) LEF_NETLIST=$(HANDOFF_CHECK)/$*.pg.v $(layout_$*) \
	  openroad -no_init -threads 1 -exit $(PROJECT)/flow/check_handoff_lef.tcl)

# Free M7 tracks over each region of the engine and the top's share of the
# slices' M6 bands, with the abstract placed in a floorplan of its own
.PHONY: handoff-tracks

handoff-tracks:
	mkdir -p $(CHECK_OUT)
	cd $(CHECK_OUT) && TRACKS_TECH_LEF=$(KIT)/lef/asap7_tech_1x_201209.lef TRACKS_LEF=$(HANDOFF_CHECK)/pfe_top.lef \
	  TRACKS_TOP_LEFS='$(LAYOUT_TOP_LEFS)' TRACKS_TOP_DEF=$(LAYOUT_TOP_DEF) \
	  TRACKS_SLICE_LEFS='$(LAYOUT_SLICE_LEFS)' TRACKS_SLICE_DEF=$(LAYOUT_SLICE_DEF) TRACKS_OUT=$(CHECK_OUT)/abstract_tracks.rst \
	  openroad -no_init -threads 1 -exit $(PROJECT)/flow/abstract_tracks.tcl > abstract_tracks.log 2>&1 \
	  || (tail -20 abstract_tracks.log; false)
	grep -E '^abstract: ' $(CHECK_OUT)/abstract_tracks.log
	cat $(CHECK_OUT)/abstract_tracks.rst

# Liberty, netlists and parasitics of each corner, in sta. The views of one
# mode are read in a session of their own, because the timer holds cells of
# one name from several libraries to the same arcs.
$(VIEW_CHECKS): check-handoff-views-%:
	$(call check_session,views_$(subst -,_,$*),VIEWS_LEVEL=$(call check_level,$*) \
	  VIEWS_LABEL=views_$(subst -,_,$*) \
	  VIEWS_LIBS='$(KIT_CORNER_$(call check_corner,$*)) $(memories_$(call check_level,$*))' \
	  VIEWS_HANDOFF_LIBS='$(call views_$(call check_level,$*),$(call check_mode,$*),$(call check_corner,$*))' \
	  VIEWS_NETLIST=$(HANDOFF_CHECK)/$(call check_level,$*).v \
	  VIEWS_SPEF=$(HANDOFF_CHECK)/$(call check_level,$*)_$(call check_corner,$*).spef \
	  sta -no_init -threads 1 -exit $(PROJECT)/scripts/check_handoff_views.tcl)

# Each written SDC read back in sta with the slow corner's views, beside the
# project's own SDC of that mode in a session of its own
# $(call endpoints,level,sdc,project,out)
endpoints = ENDPOINTS_LIBS='$(call slow_libs,$(1),$(HANDOFF_CHECK))' \
            ENDPOINTS_NETLIST=$(HANDOFF_CHECK)/$(1).v ENDPOINTS_LEVEL=$(1) ENDPOINTS_SPEF=$(HANDOFF_CHECK)/$(1)_SS.spef \
            ENDPOINTS_SDC=$(2) ENDPOINTS_PROJECT=$(3) ENDPOINTS_OUT=$(4) \
            sta -no_init -threads 1 -exit $(PROJECT)/scripts/handoff_endpoints.tcl

$(SDC_CHECKS): check-handoff-sdc-%:
	$(call check_session,sdc_$(subst -,_,$*),$(call endpoints,$(word 1,$(subst -, ,$*)),$(HANDOFF_CHECK)/sdc/$(subst -,.,$*).sdc,0,sdc_$(subst -,_,$*).written) \
	  && $(call endpoints,$(word 1,$(subst -, ,$*)),$(PROJECT)/constraints/$(subst -,.,$*).sdc,1,sdc_$(subst -,_,$*).project) \
	  && python3 $(PROJECT)/scripts/check_handoff_sdc.py --name sdc_$(subst -,_,$*) \
	       --written sdc_$(subst -,_,$*).written --project sdc_$(subst -,_,$*).project)

$(CHAIN_CHECKS): check-handoff-chains-%:
	$(call check_session,chains_$*,$(CHAIN_TRACE) check --chains $(HANDOFF_CHECK)/$*.chains.json \
	  --netlist $(HANDOFF_CHECK)/$*.v $(if $(filter pfe_top,$*),--block-netlist $(HANDOFF_CHECK)/pfe_slice.v) \
	  --liberty $(SLOW_LIBS) $(memories_pfe_slice) $(memories_pfe_top))

# Each level's timing view of a mode against flat timing of its netlist and
# parasitics (the engine's with the slice's stitched in), under the level's
# constraints of that mode. The functional checks keep their names, and each
# flat engine takes about seven minutes.
netlists_pfe_slice := $(HANDOFF_CHECK)/pfe_slice.v
netlists_pfe_top   := $(HANDOFF_CHECK)/pfe_slice.v $(HANDOFF_CHECK)/pfe_top.v

# $(call view_timing,libraries,netlists,design,parasitics,constraints,side,out)
view_timing = TIMING_LIBS='$(1)' TIMING_NETLISTS='$(2)' TIMING_DESIGN=$(3) TIMING_SPEF='$(4)' \
              TIMING_SDC='$(5)' TIMING_SIDE=$(6) TIMING_OUT=$(7) \
              sta -no_init -threads 1 -exit $(PROJECT)/scripts/view_timing.tcl

# $(call compare_views,level,mode,corner,label)
define compare_views
	$(call check_session,$(4),mkdir -p $(4) \
	  $(if $(filter pfe_top,$(1)),&& python3 $(PROJECT)/scripts/merge_spef.py --top $(HANDOFF_CHECK)/pfe_top_$(3).spef \
	       --slice $(HANDOFF_CHECK)/pfe_slice_$(3).spef --instances $(SLICE_INSTANCES) -o $(4)/flat.spef) \
	  && python3 $(PROJECT)/scripts/view_wrapper.py --liberty $(call view_lib,$(1),$(2),$(3)) --cell $(1) \
	       --module $(1)_view -o $(4)/wrapper.v \
	  && $(call view_timing,$(KIT_CORNER_$(3)) $(MEMORY_LIBS),$(netlists_$(1)),$(1),$(if $(filter pfe_top,$(1)),$(4)/flat.spef,$(HANDOFF_CHECK)/pfe_slice_$(3).spef),$(PROJECT)/constraints/$(1).$(2).sdc,flat,$(4)/flat.txt) \
	  && $(call view_timing,$(KIT_CORNER_$(3)) $(MEMORY_LIBS) $(call view_lib,$(1),$(2),$(3)),$(4)/wrapper.v,$(1)_view,,$(PROJECT)/constraints/$(1).$(2).sdc,view,$(4)/view.txt) \
	  && python3 $(PROJECT)/scripts/compare_view_timing.py --name $(4) --flat $(4)/flat.txt --view $(4)/view.txt)
endef

$(TIMING_CHECKS): check-handoff-timing-%:
	$(call compare_views,$(call check_level,$*),$(call check_mode,$*),$(call check_corner,$*),timing_$(subst -,_,$*))

# ------------------------------------------------------------------------------
# Hand-off read-back on bad inputs
# ------------------------------------------------------------------------------

# The SDC comparison on a small design whose written SDC lacks the delays of
# one input. The input's register loses both its checks, and the port loses
# its arrivals.
SDC_FAULT := $(PROJECT)/tests/faults/sdc_compare

handoff-sdc-fault:
	mkdir -p $(CHECK_OUT)/faults
	cd $(CHECK_OUT)/faults && ENDPOINTS_LIBS='$(SLOW_LIBS)' ENDPOINTS_NETLIST=$(SDC_FAULT).v ENDPOINTS_LEVEL=sdc_compare \
	  ENDPOINTS_SPEF= ENDPOINTS_SDC=$(SDC_FAULT)_dropped_input.sdc ENDPOINTS_PROJECT=0 ENDPOINTS_OUT=sdc_compare.written \
	  sta -no_init -threads 1 -exit $(PROJECT)/scripts/handoff_endpoints.tcl > sdc_compare_written.log 2>&1 \
	  || { tail -5 sdc_compare_written.log; false; }
	cd $(CHECK_OUT)/faults && ENDPOINTS_LIBS='$(SLOW_LIBS)' ENDPOINTS_NETLIST=$(SDC_FAULT).v ENDPOINTS_LEVEL=sdc_compare \
	  ENDPOINTS_SPEF= ENDPOINTS_SDC=$(SDC_FAULT).sdc ENDPOINTS_PROJECT=1 ENDPOINTS_OUT=sdc_compare.project \
	  sta -no_init -threads 1 -exit $(PROJECT)/scripts/handoff_endpoints.tcl > sdc_compare_project.log 2>&1 \
	  || { tail -5 sdc_compare_project.log; false; }
	$(call rejects,handoff_sdc,^sdc_compare_endpoints: FAIL 2 checked endpoints lost,\
	  python3 $(PROJECT)/scripts/check_handoff_sdc.py --name sdc_compare \
	  --written $(CHECK_OUT)/faults/sdc_compare.written --project $(CHECK_OUT)/faults/sdc_compare.project)
	grep '^sdc_compare_inputs: FAIL 4 input arrivals lost' $(TARGETS_OUT)/faults/handoff_sdc.log \
	  || { echo "handoff_sdc: failed without 'sdc_compare_inputs: FAIL 4 input arrivals lost'"; false; }

# The chain tracing against the layout's own chain file with two flops of
# chain 0 swapped
handoff-chains-fault:
	mkdir -p $(CHECK_OUT)/faults
	python3 -c 'import json, sys; data = json.load(open(sys.argv[1])); flops = data["chains"][0]["flops"]; \
	  flops[2], flops[6] = flops[6], flops[2]; json.dump(data, open(sys.argv[2], "w"))' \
	  $(BUILD)/pfe_slice/scan_chains.json $(CHECK_OUT)/faults/scan_chains_swapped.json
	$(call rejects,handoff_chains,^FAULT: chain 0: flops differ from the layout,\
	  $(CHAIN_TRACE) write --netlist $(HANDOFF)/pfe_slice.v --liberty $(SLICE_LIBS) \
	  --layout-chains $(CHECK_OUT)/faults/scan_chains_swapped.json -o $(CHECK_OUT)/faults/pfe_slice.chains.json)

# The engine abstract's read-back on three damaged copies of the abstract,
# each made by a program in tests/faults/: one M7 strap's obstruction
# dropped, M7 blocked over the whole outline, and one VSS strap left out of
# its pin
ABSTRACT_FAULTS := obstruction_dropped outline_blocked strap_unpinned

.PHONY: handoff-abstract-faults $(addprefix handoff-abstract-fault-,$(ABSTRACT_FAULTS))

handoff-abstract-faults: $(addprefix handoff-abstract-fault-,$(ABSTRACT_FAULTS))

abstract_fault_line_obstruction_dropped := ^lef_pfe_top_coverage: FAIL
abstract_fault_line_outline_blocked     := ^lef_pfe_top_open_layers: FAIL
abstract_fault_line_strap_unpinned      := ^lef_pfe_top_supply_pins: FAIL

$(addprefix handoff-abstract-fault-,$(ABSTRACT_FAULTS)): handoff-abstract-fault-%:
	rm -rf $(CHECK_OUT)/faults/abstract_$* && mkdir -p $(CHECK_OUT)/faults/abstract_$*
	ln -s $(HANDOFF)/pfe_slice.lef $(HANDOFF)/pfe_top.pg.v $(CHECK_OUT)/faults/abstract_$*/
	awk -f $(PROJECT)/tests/faults/abstract_$*.awk $(HANDOFF)/pfe_top.lef > $(CHECK_OUT)/faults/abstract_$*/pfe_top.lef
	! cmp -s $(HANDOFF)/pfe_top.lef $(CHECK_OUT)/faults/abstract_$*/pfe_top.lef
	$(call rejects,handoff_abstract_$*,$(abstract_fault_line_$*),\
	  $(MAKE) --no-print-directory check-handoff-lef-pfe_top \
	  HANDOFF_CHECK=$(CHECK_OUT)/faults/abstract_$* CHECK_OUT=$(CHECK_OUT)/faults/abstract_$*/logs)

# The view comparison on the same small design, against a view of it whose
# setup at port a is 40 ps short and which has no hold check at port b
TIMING_FAULT      := $(CHECK_OUT)/faults/view_compare
TIMING_FAULT_VIEW := $(PROJECT)/tests/faults/view_compare_optimistic.lib

handoff-timing-fault:
	mkdir -p $(TIMING_FAULT)
	python3 $(PROJECT)/scripts/view_wrapper.py --liberty $(TIMING_FAULT_VIEW) --cell sdc_compare \
	  --module sdc_compare_view -o $(TIMING_FAULT)/wrapper.v
	$(call view_timing,$(SLOW_LIBS),$(SDC_FAULT).v,sdc_compare,,$(SDC_FAULT).sdc,flat,$(TIMING_FAULT)/flat.txt) \
	  > $(TIMING_FAULT)/flat.log 2>&1 || { tail -5 $(TIMING_FAULT)/flat.log; false; }
	$(call view_timing,$(SLOW_LIBS) $(TIMING_FAULT_VIEW),$(TIMING_FAULT)/wrapper.v,sdc_compare_view,,$(SDC_FAULT).sdc,view,$(TIMING_FAULT)/view.txt) \
	  > $(TIMING_FAULT)/view.log 2>&1 || { tail -5 $(TIMING_FAULT)/view.log; false; }
	$(call rejects,handoff_timing,^view_compare_optimism: FAIL \+40.0ps with 1 checks over the limit,\
	  python3 $(PROJECT)/scripts/compare_view_timing.py --name view_compare \
	  --flat $(TIMING_FAULT)/flat.txt --view $(TIMING_FAULT)/view.txt)
	grep '^view_compare_arcs: FAIL 1 checks timed on one side only' $(TARGETS_OUT)/faults/handoff_timing.log \
	  || { echo "handoff_timing: failed without 'view_compare_arcs: FAIL 1 checks timed on one side only'"; false; }

# The view comparison on the same design and view with input a on a clock of
# its own under a maximum delay to clk, which must fail as a port path
# between clocks, and input b on another clock without an exception, which
# is timed as synchronous and must not
CROSSING_FAULT     := $(CHECK_OUT)/faults/view_crossing
CROSSING_FAULT_SDC := $(PROJECT)/tests/faults/view_compare_crossing.sdc

handoff-crossing-fault:
	mkdir -p $(CROSSING_FAULT)
	python3 $(PROJECT)/scripts/view_wrapper.py --liberty $(TIMING_FAULT_VIEW) --cell sdc_compare \
	  --module sdc_compare_view -o $(CROSSING_FAULT)/wrapper.v
	$(call view_timing,$(SLOW_LIBS),$(SDC_FAULT).v,sdc_compare,,$(CROSSING_FAULT_SDC),flat,$(CROSSING_FAULT)/flat.txt) \
	  > $(CROSSING_FAULT)/flat.log 2>&1 || { tail -5 $(CROSSING_FAULT)/flat.log; false; }
	$(call view_timing,$(SLOW_LIBS) $(TIMING_FAULT_VIEW),$(CROSSING_FAULT)/wrapper.v,sdc_compare_view,,$(CROSSING_FAULT_SDC),view,$(CROSSING_FAULT)/view.txt) \
	  > $(CROSSING_FAULT)/view.log 2>&1 || { tail -5 $(CROSSING_FAULT)/view.log; false; }
	$(call rejects,handoff_crossing,^view_crossing_clock_crossings: FAIL 1 port paths between clocks,\
	  python3 $(PROJECT)/scripts/compare_view_timing.py --name view_crossing \
	  --flat $(CROSSING_FAULT)/flat.txt --view $(CROSSING_FAULT)/view.txt)
	grep '^  1 paths from a between clocks' $(TARGETS_OUT)/faults/handoff_crossing.log \
	  || { echo "handoff_crossing: failed without '1 paths from a between clocks'"; false; }
	! grep 'paths from b ' $(TARGETS_OUT)/faults/handoff_crossing.log \
	  || { echo "handoff_crossing: counted the synchronous input b"; false; }

# The same comparison against the optimistic view with a port path from a to
# y added, which on the view side is a's worst path. The port figures then
# show no optimism, and the ends inside the design must show a's 40 ps.
HIDDEN_FAULT := $(CHECK_OUT)/faults/view_hidden

handoff-hidden-fault:
	mkdir -p $(HIDDEN_FAULT)
	awk -f $(PROJECT)/tests/faults/view_compare_hidden.awk $(TIMING_FAULT_VIEW) > $(HIDDEN_FAULT)/view.lib
	python3 $(PROJECT)/scripts/view_wrapper.py --liberty $(HIDDEN_FAULT)/view.lib --cell sdc_compare \
	  --module sdc_compare_view -o $(HIDDEN_FAULT)/wrapper.v
	$(call view_timing,$(SLOW_LIBS),$(SDC_FAULT).v,sdc_compare,,$(SDC_FAULT).sdc,flat,$(HIDDEN_FAULT)/flat.txt) \
	  > $(HIDDEN_FAULT)/flat.log 2>&1 || { tail -5 $(HIDDEN_FAULT)/flat.log; false; }
	$(call view_timing,$(SLOW_LIBS) $(HIDDEN_FAULT)/view.lib,$(HIDDEN_FAULT)/wrapper.v,sdc_compare_view,,$(SDC_FAULT).sdc,view,$(HIDDEN_FAULT)/view.txt) \
	  > $(HIDDEN_FAULT)/view.log 2>&1 || { tail -5 $(HIDDEN_FAULT)/view.log; false; }
	$(call rejects,handoff_hidden,^view_hidden_inside: FAIL \+40.0ps with 1 checks over the limit,\
	  python3 $(PROJECT)/scripts/compare_view_timing.py --name view_hidden \
	  --flat $(HIDDEN_FAULT)/flat.txt --view $(HIDDEN_FAULT)/view.txt)
	grep '^view_hidden_optimism: PASS' $(TARGETS_OUT)/faults/handoff_hidden.log \
	  || { echo "handoff_hidden: the port figures did not hide the optimism"; false; }

# A copy of the hand-off with one view of each kind missing or damaged: no
# slice GDS, no tdo pin in the engine abstract, no typical slice Liberty, the
# engine's fast parasitics without the net of cmd_valid, and the slice's
# chains without the fifth cell of chain 1. Each check must fail on its own.
BROKEN := $(CHECK_OUT)/broken

handoff-check-faults: handoff-sdc-fault handoff-chains-fault handoff-abstract-faults handoff-timing-fault \
                      handoff-crossing-fault handoff-hidden-fault
	rm -rf $(BROKEN) && mkdir -p $(BROKEN)/sdc
	for view in $(HANDOFF_VIEWS); do ln -s $$view $(BROKEN)/$${view#$(HANDOFF)/}; done
	rm $(BROKEN)/pfe_slice.gds $(BROKEN)/pfe_slice_TT.lib $(BROKEN)/pfe_top.lef $(BROKEN)/pfe_top_FF.spef \
	  $(BROKEN)/pfe_slice.chains.json
	awk '/^  PIN tdo$$/ {skip = 1} !skip {print} /^  END tdo$$/ {skip = 0}' $(HANDOFF)/pfe_top.lef > $(BROKEN)/pfe_top.lef
	awk '/^\*D_NET/ {net = $$0; held = ""} {if (net != "") held = held $$0 "\n"; else print} \
	  /^\*P cmd_valid / {drop = 1} /^\*END/ {if (!drop) printf "%s", held; net = ""; held = ""; drop = 0}' \
	  $(HANDOFF)/pfe_top_FF.spef > $(BROKEN)/pfe_top_FF.spef
	python3 -c 'import json, sys; data = json.load(open(sys.argv[1])); del data["chains"][1]["cells"][4]; \
	  json.dump(data, open(sys.argv[2], "w"))' $(HANDOFF)/pfe_slice.chains.json $(BROKEN)/pfe_slice.chains.json
	$(call rejects,handoff_views,^views_pfe_top_FF_spef: FAIL 1 loaded nets unannotated,\
	  $(MAKE) --no-print-directory -k $(GDS_CHECK) check-handoff-lef-pfe_top check-handoff-views-pfe_slice-TT \
	  check-handoff-views-pfe_top-FF check-handoff-chains-pfe_slice HANDOFF_CHECK=$(BROKEN) CHECK_OUT=$(BROKEN)/logs)
	for line in '^gds: FAIL cannot run' '^lef_pfe_top_pins: FAIL' '^views_pfe_slice_TT: FAIL cannot run: no Liberty file' \
	            '^chains_pfe_slice: FAIL chain 1'; do \
	  grep "$$line" $(TARGETS_OUT)/faults/handoff_views.log \
	  || { echo "handoff_views: failed without '$$line'"; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# 1.0 GHz grade: the slice views that the grade's top reads
# ------------------------------------------------------------------------------

# The grade's slice views (build/1ghz/pfe_slice/views), which the grade's top
# is laid out and signed off with, against flat timing of the slice's final
# netlist in the functional mode, at SS and FF. Both sides read the flow's
# own parasitics, from which the views were written. Release 1.0's flow
# views, whose rst_n checks were 136 ps optimistic at SS, are the bad input.
GRADE_VIEWS_CHECK := $(BUILD)/grade_views
view_corner_SS    := slow
view_corner_FF    := fast

.PHONY: grade-slice-views grade-slice-views-fault grade-slice-view-SS grade-slice-view-FF \
        release-slice-view-SS

grade-slice-views: grade-slice-view-SS grade-slice-view-FF

# $(call slice_view_check,label,views folder,flow results folder,corner,environment)
define slice_view_check
	rm -rf $(GRADE_VIEWS_CHECK)/$(1) && mkdir -p $(GRADE_VIEWS_CHECK)/$(1)
	cd $(GRADE_VIEWS_CHECK)/$(1) && python3 $(PROJECT)/scripts/view_wrapper.py \
	  --liberty $(2)/pfe_slice_$(view_corner_$(4)).lib --cell pfe_slice --module pfe_slice_view -o wrapper.v
	cd $(GRADE_VIEWS_CHECK)/$(1) && $(5) $(call view_timing,$(KIT_CORNER_$(4)) $(MEMORY_LIBS),$(3)/6_final.v,pfe_slice,$(3)/6_final.spef,$(PROJECT)/constraints/pfe_slice.func.sdc,flat,flat.txt) \
	  > flat.log 2>&1 || { tail -5 flat.log; false; }
	cd $(GRADE_VIEWS_CHECK)/$(1) && $(5) $(call view_timing,$(KIT_CORNER_$(4)) $(MEMORY_LIBS) $(2)/pfe_slice_$(view_corner_$(4)).lib,wrapper.v,pfe_slice_view,,$(PROJECT)/constraints/pfe_slice.func.sdc,view,view.txt) \
	  > view.log 2>&1 || { tail -5 view.log; false; }
	cd $(GRADE_VIEWS_CHECK)/$(1) && python3 $(PROJECT)/scripts/compare_view_timing.py --name $(1) --flat flat.txt \
	  --view view.txt > compare.log; status=$$?; cat compare.log; exit $$status
endef

grade-slice-view-SS grade-slice-view-FF: grade-slice-view-%:
	$(call slice_view_check,grade_slice_view_$*,$(GRADE)/pfe_slice/views,$(GRADE)/pfe_slice/results/asap7/pfe_slice/base,$*,$(GRADE_VARS))

release-slice-view-SS:
	$(call slice_view_check,release_slice_view_SS,$(BUILD)/pfe_slice/views,$(call results,pfe_slice),SS,)

grade-slice-views-fault:
	$(call rejects,release_slice_view,^release_slice_view_SS_optimism: FAIL,\
	  $(MAKE) --no-print-directory release-slice-view-SS)
