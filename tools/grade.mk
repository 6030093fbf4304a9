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
                  HANDOFF=$(GRADE)/handoff HANDOFF_TOP_WORK=$(GRADE)/pfe_top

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
