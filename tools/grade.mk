# ------------------------------------------------------------------------------
# grade.mk
# The 1.0 GHz speed grade: sources, layouts, views and hand-off
# ------------------------------------------------------------------------------

# Included by the project's Makefile after tools.mk. The engine is laid out
# once, at the 1.0 GHz grade's clock, from the project's own sources, and
# that one layout of each level is signed off at both clocks. Its layouts run
# the same flow scripts as every level in a build folder of their own, with
# the SDCs' period and budget variables set to the grade's. The sign-off
# configurations name build/1ghz, so this folder does not follow BUILD.

GRADE        := $(PROJECT)/build/1ghz
GRADE_SOURCE := $(PROJECT)

# The core period and the port budgets, each the specification's share of
# the period: 45% for commands and records, 55% for writebacks and 50% for
# acknowledgments at the top. The slice's mesh-link budgets add the top's
# 180 ps (outputs) and 150 ps (inputs) of wire and buffers to the top's
# (Specification, section 7.4).
GRADE_VARS := PFE_PERIOD_PS=1000 PFE_TOP_CMD=450 PFE_TOP_REC=450 PFE_TOP_WB=550 PFE_TOP_ACK=500 \
              PFE_SLICE_WB_OUT=730 PFE_SLICE_WB_IN=700 PFE_SLICE_ACK_IN=650

# The grade's flow settings on top of each level's config.mk. The slice's
# chain-end lockup latches are clocked one tree stage early, because their
# falling-edge launch leaves half a period for the scan_out budget
# (flow/post_cts.tcl). Each north slice takes a third M7 strap of the net
# whose bump is 35 um from its centre line, for the grade's 11% more current
# (flow/pfe_top/pdn.tcl, runs/grade_1ghz.rst). The top's revision ties and
# their nets are held before the floorplan's tie repair (Source Patches,
# section 6.3). Both levels place their spare groups after the scan chains
# are stitched (flow/spares.tcl).
GRADE_FLOW_SLICE ?= PFE_EARLY_CLOCK='scan_lockup_*_end' POST_GLOBAL_PLACE_TCL=$(PROJECT)/flow/pfe_slice/spares.tcl
GRADE_FLOW_TOP   ?= PFE_SLICE_M7=u_slice2:VSS,u_slice3:VDD PRE_FLOORPLAN_TCL=$(PROJECT)/flow/revision_ties.tcl \
                    POST_GLOBAL_PLACE_TCL=$(PROJECT)/flow/pfe_top/spares.tcl

.PHONY: grade grade-source grade-slice grade-top grade-handoff grade-handoff-check \
        grade-handoff-check-faults grade-handoff-tracks

grade:
	$(MAKE) --no-print-directory grade-source
	$(MAKE) --no-print-directory grade-slice
	$(MAKE) --no-print-directory grade-top
	$(MAKE) --no-print-directory grade-top-fix

# ------------------------------------------------------------------------------
# Sources and design descriptions
# ------------------------------------------------------------------------------

grade-source: $(GRADE)/design.json

# Both levels' descriptions at the grade's clock, each bench run measured at
# the grade's period
GRADE_DESIGN := --clock clk=1.0 --plusarg +period_ns=1.0

$(GRADE)/design.json: $(PROJECT)/design.json $(PROJECT)/designs/pfe_slice.json $(PROJECT)/scripts/eco_design.py
	mkdir -p $(GRADE)/designs
	cd $(PROJECT) && python3 scripts/eco_design.py --design designs/pfe_slice.json --source . \
	  $(GRADE_DESIGN) --out $(GRADE)/designs/pfe_slice.json
	cd $(PROJECT) && python3 scripts/eco_design.py --design design.json --source . $(GRADE_DESIGN) --out $@

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# tools.mk's rules in the grade's folder, on the grade's RTL, with the
# grade's variables in the environment of every tool that reads an SDC. The
# slice's views take the reset pin's checks with ideal clocks.
grade_settings = BUILD=$(GRADE) RTL_ROOT=$(GRADE_SOURCE)/rtl THREADS=$(THREADS) SLICE_VIEWS_IDEAL_RESET=1 \
                 FLOW_SETTINGS_pfe_slice="$(GRADE_FLOW_SLICE)" FLOW_SETTINGS_pfe_top="$(GRADE_FLOW_TOP)"
grade_make     = $(GRADE_VARS) $(MAKE) --no-print-directory -f $(PROJECT)/tools/tools.mk $(grade_settings)

grade-slice: $(GRADE)/design.json
	$(grade_make) $(GRADE)/pfe_slice/final.gds

grade-top: $(GRADE)/design.json
	$(grade_make) $(GRADE)/pfe_top/final.gds

# The routed top's timing fix (eco/pfe_top_timing.tcl) by flow/eco.tcl on
# the routed database, then the flow's own final stages, the final DEF, the
# merged GDS, the chains (equal to the routed top's) and the final netlist
# in a work folder of its own. The sign-off and the own checks read the top
# from there.
GRADE_TOP_ROUTED := $(GRADE)/pfe_top/results/asap7/pfe_top/base
GRADE_FIX        := $(GRADE)/pfe_top_fix
GRADE_FIX_RESULT := $(GRADE_FIX)/results/asap7/pfe_top/base
GRADE_FIX_PATCH  := $(PROJECT)/eco/pfe_top_timing.tcl
GRADE_TOP_LIBS   := $(SLOW_LIBS) $(NLDM)/fakeram_256x64.lib $(NLDM)/fakeram7_64x256.lib \
                    $(GRADE)/pfe_slice/views/pfe_slice_slow.lib
top_setting       = $(shell sed -n 's/^export $(1) *= *//p' $(PROJECT)/flow/pfe_top/config.mk)

.PHONY: grade-top-fix

grade-top-fix: $(GRADE_FIX)/final.v

$(GRADE_FIX_RESULT)/6_1_fill.odb: $(GRADE)/pfe_top/final.gds $(GRADE_FIX_PATCH) $(PROJECT)/flow/eco.tcl
	mkdir -p $(GRADE_FIX_RESULT) $(GRADE_FIX)/reports
	rm -f $(GRADE_FIX_RESULT)/6_*
	cd $(GRADE_FIX) && PFE_DB=$(GRADE_TOP_ROUTED)/6_final.odb PFE_PATCH=$(GRADE_FIX_PATCH) \
	  PFE_RESULTS=$(GRADE_FIX_RESULT) PFE_REPORTS=$(GRADE_FIX)/reports \
	  MIN_ROUTING_LAYER=$(call top_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call top_setting,MAX_ROUTING_LAYER) \
	  MIN_CLK_ROUTING_LAYER=$(call top_setting,MIN_CLK_ROUTING_LAYER) \
	  $(LAYPNR) -threads $(THREADS) -exit $(PROJECT)/flow/eco.tcl > $(GRADE_FIX)/eco.log 2>&1 \
	  || (tail -30 $(GRADE_FIX)/eco.log; rm -f $@; false)
	cp $(GRADE_TOP_ROUTED)/6_1_fill.sdc $(GRADE_FIX_RESULT)/6_1_fill.sdc
	grep '^eco:' $(GRADE_FIX)/eco.log

# The DEF is moved into place last, so that a failed step leaves no result
$(GRADE_FIX)/final.def $(GRADE_FIX)/final.gds &: $(GRADE_FIX_RESULT)/6_1_fill.odb
	rm -f $(GRADE_FIX)/final.def $(GRADE_FIX)/final.gds
	$(GRADE_VARS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/flow/pfe_top/config.mk \
	  WORK_HOME=$(GRADE_FIX) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	  PFE_SLICE_VIEWS=$(GRADE)/pfe_slice/views do-6_report do-gds > $(GRADE_FIX)/final.log 2>&1 \
	  || (tail -30 $(GRADE_FIX)/final.log; false)
	cd $(GRADE_FIX) && PFE_DB=$(GRADE_FIX_RESULT)/6_final.odb PFE_DEF=$(GRADE_FIX)/final.def.part \
	  $(LAYPNR) -exit $(PROJECT)/flow/final_def.tcl > final_def.log 2>&1 || (tail -20 final_def.log; false)
	klayout -zz -r $(PROJECT)/flow/merge_gds.py -rd top=$(GRADE_FIX_RESULT)/6_final.gds \
	  -rd blocks=$(GRADE)/pfe_slice/final.gds -rd out=$(GRADE_FIX)/final.gds
	cd $(GRADE_FIX) && PFE_DB=$(GRADE_FIX_RESULT)/6_final.odb PFE_SCAN_END_LOCKUP=0 PFE_CHAINS_FILE=$(GRADE_FIX)/scan_chains.json \
	  $(LAYPNR) -exit $(PROJECT)/flow/scan_chains.tcl > scan_chains.log 2>&1 || (tail -20 scan_chains.log; false)
	grep FLW-0982 $(GRADE_FIX)/scan_chains.log
	cmp $(GRADE)/pfe_top/scan_chains.json $(GRADE_FIX)/scan_chains.json
	python3 $(PROJECT)/scripts/check_floorplan.py pfe_top $(GRADE_FIX)/final.def.part --stage routed \
	  --slice-lef $(GRADE)/pfe_slice/views/pfe_slice.lef
	mv $(GRADE_FIX)/final.def.part $(GRADE_FIX)/final.def

$(GRADE_FIX)/final.v: $(GRADE_FIX)/final.def $(PROJECT)/flow/handoff_netlists.tcl
	cd $(GRADE_FIX) && PFE_DB=$(GRADE_FIX_RESULT)/6_final.odb PFE_LIBS='$(GRADE_TOP_LIBS)' PFE_NETLIST=$@ \
	  PFE_PG_NETLIST=$(GRADE_FIX)/final.pg.v $(LAYPNR) -exit $(PROJECT)/flow/handoff_netlists.tcl \
	  > netlists.log 2>&1 || (tail -20 netlists.log; false)

# Any tools.mk target in the grade's folder, such as grade-run-place-slice
grade-run-%:
	$(grade_make) $*

# ------------------------------------------------------------------------------
# Reading of the released layouts at the grade's period
# ------------------------------------------------------------------------------

# The routed slice alone, release 1.1's top with the slice's flow views (as
# the top's own sign-off times it) and the flat engine (the slice's
# parasitics stitched into the ECO's), timed with the grade's variables, a
# session per level, mode and corner. Each report groups the failing
# endpoints by start and end register.
READING     := $(GRADE)/reading
READING_RUNS := $(foreach level,slice top engine,$(foreach run,func-SS-max capture-SS-max bist-SS-max shift-SS-max \
                  func-FF-min shift-FF-min,reading-$(level)-$(run)))
reading_libs_SS := $(SLOW_LIBS) $(NLDM)/fakeregfile_128x64.lib $(TOP_MEMORIES)
reading_libs_FF := $(FAST_LIBS) $(NLDM)/fakeregfile_128x64.lib $(TOP_MEMORIES)
reading_nets_slice  := $(BUILD)/signoff/pfe_slice/layout/final.v
reading_nets_top    := $(BUILD)/signoff/pfe_top_eco/layout/final.v
reading_nets_engine := $(BUILD)/signoff/pfe_slice/layout/final.v $(BUILD)/signoff/pfe_top_eco/layout/final.v
reading_top_slice   := pfe_slice
reading_top_top     := pfe_top
reading_top_engine  := pfe_top
reading_spef_slice   = $(BUILD)/signoff/pfe_slice/parasitics/$(1).spef
reading_spef_top     = $(BUILD)/signoff/pfe_top_eco/parasitics/$(1).spef
reading_spef_engine  = $(BUILD)/targets-eco/flat/engine_$(1).spef
reading_sdc_slice   := pfe_slice
reading_sdc_top     := pfe_top
reading_sdc_engine  := pfe_top
reading_view_SS     := $(BUILD)/pfe_slice/views/pfe_slice_slow.lib
reading_view_FF     := $(BUILD)/pfe_slice/views/pfe_slice_fast.lib

.PHONY: grade-reading $(READING_RUNS)

grade-reading: $(READING_RUNS)
	head -n 12 $(READING)/*.txt

$(READING_RUNS): reading-%:
	mkdir -p $(READING)
	$(eval reading_words := $(subst -, ,$*))
	$(eval reading_libs := $(reading_libs_$(word 3,$(reading_words))) \
	  $(if $(filter top,$(word 1,$(reading_words))),$(reading_view_$(word 3,$(reading_words)))))
	cd $(READING) && $(GRADE_VARS) READ_LIBS='$(reading_libs)' \
	  READ_NETLISTS='$(reading_nets_$(word 1,$(reading_words)))' READ_TOP=$(reading_top_$(word 1,$(reading_words))) \
	  READ_SPEF=$(call reading_spef_$(word 1,$(reading_words)),$(word 3,$(reading_words))) \
	  READ_SDC=$(PROJECT)/constraints/$(reading_sdc_$(word 1,$(reading_words))).$(word 2,$(reading_words)).sdc \
	  READ_SIDE=$(word 4,$(reading_words)) READ_OUT=$(subst -,_,$*).txt \
	  sta -no_init -threads 1 -exit $(PROJECT)/scripts/grade_reading.tcl > $(subst -,_,$*).log 2>&1 \
	  || (tail -5 $(subst -,_,$*).log; false)
	tail -n 1 $(READING)/$(subst -,_,$*).log

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# The Makefile's hand-off and read-back in the grade's folder, with the same
# settings and environment as its layout, so that every session that reads a
# project SDC times the grade. The grade's engine is its own routed top, with
# no ECO.
grade_handoff = $(GRADE_VARS) $(MAKE) --no-print-directory -f $(PROJECT)/Makefile $(grade_settings) \
                  HANDOFF=$(GRADE)/handoff HANDOFF_TOP_WORK=$(GRADE_FIX)

grade-handoff:
	$(grade_handoff) handoff-views

# Named with grade-handoff on one command line, the checks wait for the views
grade-handoff-check: | $(filter grade-handoff,$(MAKECMDGOALS))
	$(grade_handoff) handoff-check

grade-handoff-check-faults:
	$(grade_handoff) handoff-check-faults

# Free M7 tracks over each region of the grade's engine abstract
grade-handoff-tracks:
	$(grade_handoff) handoff-tracks
