# ------------------------------------------------------------------------------
# tools.mk
# Synthesis and layout tool calls, per-level targets
# ------------------------------------------------------------------------------

# Included by the project's Makefile. Synthesis is gatesyn, layout is laypnr
# running OpenROAD-flow-scripts; see tools/README.rst.

PROJECT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD     ?= $(PROJECT)/build
THREADS   ?= 4
FLOW_HOME ?= /opt/orfs/flow
KIT       := $(FLOW_HOME)/platforms/asap7

GATESYN := gatesyn
LAYPNR  := /usr/local/bin/laypnr
EQCHECK := eqcheck

.PHONY: synth-slice place-slice route-slice ci-slice ci-layout equivalence-slice views-slice views-slice-tree \
        views-slice-signoff synth-top place-top route-top

# ------------------------------------------------------------------------------
# Sources and libraries
# ------------------------------------------------------------------------------

# The 1.0 GHz grade (tools/grade.mk) builds from its patched copy of the RTL
RTL_ROOT   ?= $(PROJECT)/rtl
RTL_COMMON := $(RTL_ROOT)/pfe_pkg.sv $(sort $(wildcard $(RTL_ROOT)/lib/*.sv))
RTL_SLICE  := $(sort $(wildcard $(RTL_ROOT)/slice/*.sv))
RTL_TOP    := $(sort $(wildcard $(RTL_ROOT)/top/*.sv))

# Slow corner, LVT first: the first library gives the units
NLDM      := $(KIT)/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT, \
               $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
               $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
               $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
TYP_LIBS  := $(subst _SS_,_TT_,$(SLOW_LIBS))
CELL_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Synthesis bars the kit's half-size cells and DFFHQx4, which has no scan twin
SYNTH_BARRED := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# $(call synthesize,top,sources,sdc,libraries,lefs,black boxes,folder)
define synthesize
	mkdir -p $(7)
	SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_LIBS='$(4)' \
	SYNTH_LEFS='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_OUT='$(7)' \
	SYNTH_DONT_USE='$(SYNTH_BARRED)' SYNTH_THREADS=$(THREADS) \
	$(GATESYN) $(PROJECT)/tools/synth.tcl > $(7)/synth.log 2>&1 || (tail -20 $(7)/synth.log; false)
	grep -E 'FLOW-04|PROOF-001|SDC-002' $(7)/synth.log || true
endef

SLICE_SYNTH := $(BUILD)/pfe_slice/synth
SLICE_LIBS  := $(SLOW_LIBS) $(NLDM)/fakeregfile_128x64.lib
SLICE_FAST  := $(FAST_LIBS) $(NLDM)/fakeregfile_128x64.lib
SLICE_TYP   := $(TYP_LIBS) $(NLDM)/fakeregfile_128x64.lib
SLICE_LEFS  := $(CELL_LEFS) $(KIT)/lef/fakeregfile_128x64.lef

synth-slice: $(SLICE_SYNTH)/pfe_slice.v

$(SLICE_SYNTH)/pfe_slice.v: $(RTL_COMMON) $(RTL_SLICE) $(PROJECT)/constraints/pfe_slice.sdc \
                            $(PROJECT)/constraints/pfe_slice.flow.sdc $(PROJECT)/tools/synth.tcl
	$(call synthesize,pfe_slice,$(RTL_COMMON) $(RTL_SLICE),$(PROJECT)/constraints/pfe_slice.flow.sdc,$(SLICE_LIBS),$(SLICE_LEFS),,$(SLICE_SYNTH))

# The slice views that the top's flow reads (see views-slice-tree)
TREE_VIEWS       := $(BUILD)/pfe_slice/views_tree
SLICE_TREE_VIEWS := $(foreach corner,slow fast,$(TREE_VIEWS)/pfe_slice_$(corner).lib)

TOP_SYNTH := $(BUILD)/pfe_top/synth
TOP_LIBS  := $(SLOW_LIBS) $(NLDM)/fakeram_256x64.lib $(NLDM)/fakeram7_64x256.lib \
             $(BUILD)/pfe_slice/views/pfe_slice_slow.lib
TOP_LEFS  := $(CELL_LEFS) $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram7_64x256.lef \
             $(BUILD)/pfe_slice/views/pfe_slice.lef

synth-top: $(TOP_SYNTH)/pfe_top.v

$(TOP_SYNTH)/pfe_top.v: $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP) $(PROJECT)/constraints/pfe_top.sdc \
                        $(PROJECT)/constraints/pfe_top.flow.sdc $(PROJECT)/tools/synth.tcl \
                        $(BUILD)/pfe_slice/views/pfe_slice_slow.lib
	$(call synthesize,pfe_top,$(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP),$(PROJECT)/constraints/pfe_top.flow.sdc,$(TOP_LIBS),$(TOP_LEFS),pfe_slice,$(TOP_SYNTH))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The flow starts from the synthesized netlist, which is copied in as its
# synthesis result; -o keeps the flow from synthesizing again. A new netlist
# clears every later stage. FROM=floorplan or FROM=place restarts there.
FROM ?=

# A grade's flow settings for each level, on top of the level's config.mk:
# FLOW_SETTINGS_pfe_slice and FLOW_SETTINGS_pfe_top (empty for the releases)
# $(call orfs,level)
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
         OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
         SYNTH_NETLIST_FILES=$(BUILD)/$(1)/synth/$(1).v PFE_SLICE_VIEWS=$(BUILD)/pfe_slice/views \
         PFE_SLICE_TREE_VIEWS=$(BUILD)/pfe_slice/views_tree \
         -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc $(FLOW_SETTINGS_$(1))

results = $(BUILD)/$(1)/results/asap7/$(1)/base

# $(call take_netlist,level)
define take_netlist
	mkdir -p $(call results,$(1))
	rm -f $(call results,$(1))/[1-6]_*
	cp $(BUILD)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v
	echo "source $(PROJECT)/constraints/$(1).flow.sdc" > $(call results,$(1))/1_2_yosys.sdc
endef

# $(call laypnr_script,level,script,log,mode,libraries)
define laypnr_script
	cd $(BUILD)/$(1) && PFE_LEVEL=$(1) PFE_MODE=$(4) PFE_RESULTS=$(call results,$(1)) \
	  PFE_PROJECT=$(PROJECT) PFE_KIT=$(KIT) PFE_SLOW_LIBS='$(5)' \
	  $(LAYPNR) -threads $(THREADS) -exit $(PROJECT)/flow/$(2) > $(BUILD)/$(1)/$(3) 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/$(3); false)
endef

MODES := func capture bist shift

$(call results,pfe_slice)/1_2_yosys.v: $(SLICE_SYNTH)/pfe_slice.v
	$(call take_netlist,pfe_slice)

$(call results,pfe_slice)/3_place.odb: $(call results,pfe_slice)/1_2_yosys.v
	$(call orfs,pfe_slice) place

# $(call scan_chains,level,database,end lockup,chain file)
define scan_chains
	cd $(BUILD)/$(1) && PFE_DB=$(2) PFE_SCAN_END_LOCKUP=$(3) PFE_CHAINS_FILE=$(BUILD)/$(1)/$(4) \
	  $(LAYPNR) -exit $(PROJECT)/flow/scan_chains.tcl > $(BUILD)/$(1)/$(4:.json=.log) 2>&1 \
	  || (grep -E 'FAULT|ERROR' $(BUILD)/$(1)/$(4:.json=.log) | head -20; false)
	grep FLW-0982 $(BUILD)/$(1)/$(4:.json=.log)
endef

place-slice: $(call results,pfe_slice)/1_2_yosys.v
	$(if $(FROM),$(call orfs,pfe_slice) clean_$(FROM))
	$(call orfs,pfe_slice) place
	for mode in $(MODES); do $(call laypnr_script,pfe_slice,report_placed.tcl,placed_$$mode.log,$$mode,$(SLICE_LIBS)) || exit 1; done
	python3 $(PROJECT)/scripts/check_floorplan.py pfe_slice $(BUILD)/pfe_slice/placed.def
	$(call scan_chains,pfe_slice,$(call results,pfe_slice)/3_place.odb,1,scan_chains.json)

# Clock tree, routing, fill and GDS from the placed slice (FROM=cts, route or
# finish restarts there), then the hand-off files: final.def and final.gds
# for sign-off, the chain definitions and the views
route-slice: $(call results,pfe_slice)/3_place.odb
	$(if $(FROM),$(call orfs,pfe_slice) clean_$(FROM))
	$(call orfs,pfe_slice) finish
	cd $(BUILD)/pfe_slice && PFE_DB=$(call results,pfe_slice)/6_final.odb PFE_DEF=$(BUILD)/pfe_slice/final.def \
	  $(LAYPNR) -exit $(PROJECT)/flow/final_def.tcl > final_def.log 2>&1 || (tail -20 final_def.log; false)
	cp $(call results,pfe_slice)/6_final.gds $(BUILD)/pfe_slice/final.gds
	$(call scan_chains,pfe_slice,$(call results,pfe_slice)/6_final.odb,1,scan_chains.json)
	$(MAKE) --no-print-directory -f $(PROJECT)/tools/tools.mk views-slice
	python3 $(PROJECT)/scripts/check_floorplan.py pfe_slice $(BUILD)/pfe_slice/final.def --stage routed

$(call results,pfe_top)/1_2_yosys.v: $(TOP_SYNTH)/pfe_top.v
	$(call take_netlist,pfe_top)

place-top: $(call results,pfe_top)/1_2_yosys.v $(SLICE_TREE_VIEWS)
	$(if $(FROM),$(call orfs,pfe_top) clean_$(FROM))
	$(call orfs,pfe_top) place
	for mode in $(MODES); do $(call laypnr_script,pfe_top,report_placed.tcl,placed_$$mode.log,$$mode,$(TOP_LIBS)) || exit 1; done
	python3 $(PROJECT)/scripts/check_floorplan.py pfe_top $(BUILD)/pfe_top/placed.def
	$(call scan_chains,pfe_top,$(call results,pfe_top)/3_place.odb,0,scan_chains.json)

$(call results,pfe_top)/3_place.odb: $(call results,pfe_top)/1_2_yosys.v $(SLICE_TREE_VIEWS)
	$(call orfs,pfe_top) place

# As route-slice, for the engine top; the reset gating nets are held to the
# top signal layers before global routing
route-top: $(call results,pfe_top)/3_place.odb
	$(if $(FROM),$(call orfs,pfe_top) clean_$(FROM))
	$(call orfs,pfe_top) PRE_GLOBAL_ROUTE_TCL=$(PROJECT)/tools/reset_wires.tcl finish
	cd $(BUILD)/pfe_top && PFE_DB=$(call results,pfe_top)/6_final.odb PFE_DEF=$(BUILD)/pfe_top/final.def \
	  $(LAYPNR) -exit $(PROJECT)/flow/final_def.tcl > final_def.log 2>&1 || (tail -20 final_def.log; false)
	klayout -zz -r $(PROJECT)/flow/merge_gds.py -rd top=$(call results,pfe_top)/6_final.gds \
	  -rd blocks=$(BUILD)/pfe_slice/final.gds -rd out=$(BUILD)/pfe_top/final.gds
	$(call scan_chains,pfe_top,$(call results,pfe_top)/6_final.odb,0,scan_chains.json)
	python3 $(PROJECT)/scripts/check_floorplan.py pfe_top $(BUILD)/pfe_top/final.def --stage routed

# Continuous integration: the slice through global placement, then the checks
# and the proof that the placed netlist equals the RTL
ci-slice: $(call results,pfe_slice)/1_2_yosys.v
	$(call orfs,pfe_slice) $(call results,pfe_slice)/3_3_place_gp.odb
	for mode in $(MODES); do $(call laypnr_script,pfe_slice,check_placed.tcl,check_$$mode.log,$$mode,$(SLICE_LIBS)) || exit 1; done
	python3 $(PROJECT)/scripts/check_floorplan.py pfe_slice $(BUILD)/pfe_slice/global.def
	$(call scan_chains,pfe_slice,$(call results,pfe_slice)/3_3_place_gp.odb,1,scan_chains.global.json)
	$(MAKE) --no-print-directory -f $(PROJECT)/tools/tools.mk equivalence-slice

ci-layout: ci-slice

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below. The scan
# flops are checked in their functional mode, with scan_en held low, and the
# scan outputs, which the RTL ties low, are left out of both sides.
EQUIVALENCE = $(realpath $(BUILD))/pfe_slice/equivalence
comma := ,
space := $(subst ,, )

equivalence-slice:
	rm -rf $(EQUIVALENCE) && mkdir -p $(EQUIVALENCE)/in $(EQUIVALENCE)/out
	$(GATESYN) ref --top pfe_slice $(addprefix --lib ,$(SLICE_LIBS)) --remove-port scan_out -o $(EQUIVALENCE)/in/ref.v \
	  --findings $(EQUIVALENCE)/out/ref.findings $(RTL_COMMON) $(RTL_SLICE) > $(EQUIVALENCE)/out/ref.log 2>&1
	cp $(BUILD)/pfe_slice/global.v $(EQUIVALENCE)/in/net.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: pfe_slice" \
	  "verilog_design2_top: pfe_slice" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(patsubst %,'%',$(SLICE_LIBS))))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk]" \
	  "constants: {scan_en: 0}" \
	  "hints: ['$(realpath $(BUILD))/pfe_slice/synth/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 900" \
	  "report_json: out/report.json" \
	  "log_file: out/eqcheck.log" > $(EQUIVALENCE)/job.yaml
	cd $(EQUIVALENCE) && $(EQCHECK) --config job.yaml > out/run.log 2>&1 || (tail -5 out/run.log; false)
	grep Verdict $(EQUIVALENCE)/out/run.log

# Abstract and timing views of the slice, one session per corner, from the
# routed slice with its extracted parasitics, or the placed one until the
# slice is routed
SLICE_ROUTED     := $(call results,pfe_slice)/6_final.odb
SLICE_VIEWS_FROM ?= $(if $(wildcard $(SLICE_ROUTED)),$(SLICE_ROUTED),$(call results,pfe_slice)/3_place.odb)
SLICE_VIEWS_SPEF ?= $(if $(wildcard $(SLICE_ROUTED)),$(call results,pfe_slice)/6_final.spef)

# A grade sets SLICE_VIEWS_IDEAL_RESET = 1, which takes the reset pin's
# checks from a model with ideal clocks, as the hand-off views do
SLICE_VIEWS_IDEAL_RESET ?=

# $(call slice_view,corner,libraries)
define slice_view
	cd $(BUILD)/pfe_slice && PFE_CORNER=$(1) PFE_DB=$(SLICE_VIEWS_FROM) PFE_PROJECT=$(PROJECT) \
	  $(if $(SLICE_VIEWS_IDEAL_RESET),PFE_VIEW_IDEAL_RESET=1) \
	  PFE_KIT=$(KIT) PFE_LIBS='$(2)' $(if $(SLICE_VIEWS_SPEF),PFE_SPEF=$(SLICE_VIEWS_SPEF)) \
	  $(LAYPNR) -threads $(THREADS) -exit $(PROJECT)/flow/views.tcl > views_$(1).log 2>&1 \
	  || (tail -30 views_$(1).log; false)
endef

SLICE_VIEWS := $(foreach corner,slow typical fast,$(BUILD)/pfe_slice/views/pfe_slice_$(corner).lib) \
               $(BUILD)/pfe_slice/views/pfe_slice.lef

views-slice: $(SLICE_VIEWS)

$(SLICE_VIEWS) &: $(SLICE_VIEWS_FROM) $(PROJECT)/flow/views.tcl $(PROJECT)/flow/abstract.tcl \
                  $(PROJECT)/constraints/pfe_slice.sdc
	$(call slice_view,slow,$(SLICE_LIBS))
	$(call slice_view,typical,$(SLICE_TYP))
	$(call slice_view,fast,$(SLICE_FAST))
	cd $(BUILD)/pfe_slice && PFE_DB=$(SLICE_VIEWS_FROM) \
	  $(LAYPNR) -exit $(PROJECT)/flow/abstract.tcl > abstract.log 2>&1 || (tail -30 abstract.log; false)

# The engine's sign-off reads a second set of slice views, from the routed
# slice alone, with the reset pin's checks taken with ideal clocks. The views
# above stay as the released tops were laid out with them, because their
# rst_n checks take the slice's clock insertion delay off a bound that
# ignores clock latency. A session whose log does not report the ideal-clock
# checks fails and leaves no view.
SIGNOFF_VIEWS       := $(BUILD)/pfe_slice/views_signoff
SLICE_SIGNOFF_VIEWS := $(foreach corner,slow typical fast,$(SIGNOFF_VIEWS)/pfe_slice_$(corner).lib)

# $(call slice_signoff_view,corner,libraries)
define slice_signoff_view
	cd $(BUILD)/pfe_slice && PFE_CORNER=$(1) PFE_DB=$(SLICE_ROUTED) PFE_SPEF=$(call results,pfe_slice)/6_final.spef \
	  PFE_PROJECT=$(PROJECT) PFE_KIT=$(KIT) PFE_LIBS='$(2)' PFE_VIEWS=$(SIGNOFF_VIEWS) PFE_VIEW_IDEAL_RESET=1 \
	  $(LAYPNR) -threads $(THREADS) -exit $(PROJECT)/flow/views.tcl > views_signoff_$(1).log 2>&1 \
	  || { tail -30 $(BUILD)/pfe_slice/views_signoff_$(1).log; rm -f $(SIGNOFF_VIEWS)/pfe_slice_$(1).lib; false; }
	grep 'checks of rst_n taken with ideal clocks' $(BUILD)/pfe_slice/views_signoff_$(1).log \
	  || { rm -f $(SIGNOFF_VIEWS)/pfe_slice_$(1).lib; false; }
endef

views-slice-signoff: $(SLICE_SIGNOFF_VIEWS)

$(SLICE_SIGNOFF_VIEWS) &: $(SLICE_ROUTED) $(call results,pfe_slice)/6_final.spef $(PROJECT)/flow/views.tcl \
                          $(PROJECT)/flow/ideal_reset_pins.tcl $(PROJECT)/constraints/pfe_slice.views.sdc \
                          $(PROJECT)/constraints/pfe_slice.sdc
	rm -rf $(SIGNOFF_VIEWS)
	$(call slice_signoff_view,slow,$(SLICE_LIBS))
	$(call slice_signoff_view,typical,$(SLICE_TYP))
	$(call slice_signoff_view,fast,$(SLICE_FAST))

# The top's flow reads a copy of the slow and fast views whose max clock tree
# path of clk is the slice's mean register arrival, which the tree builder
# then balances against the top's registers (flow/slice_tree_view.tcl)

# $(call slice_tree_view,corner,libraries)
define slice_tree_view
	cd $(BUILD)/pfe_slice && PFE_CORNER=$(1) PFE_DB=$(SLICE_ROUTED) PFE_SPEF=$(call results,pfe_slice)/6_final.spef \
	  PFE_PROJECT=$(PROJECT) PFE_KIT=$(KIT) PFE_LIBS='$(2)' PFE_VIEW=$(BUILD)/pfe_slice/views/pfe_slice_$(1).lib \
	  PFE_TREE_VIEW=$(TREE_VIEWS)/pfe_slice_$(1).lib.part \
	  $(LAYPNR) -threads $(THREADS) -exit $(PROJECT)/flow/slice_tree_view.tcl > views_tree_$(1).log 2>&1 \
	  || (tail -30 $(BUILD)/pfe_slice/views_tree_$(1).log; false)
	grep FLW-0997 $(BUILD)/pfe_slice/views_tree_$(1).log
	mv $(TREE_VIEWS)/pfe_slice_$(1).lib.part $(TREE_VIEWS)/pfe_slice_$(1).lib
endef

views-slice-tree: $(SLICE_TREE_VIEWS)

$(SLICE_TREE_VIEWS) &: $(SLICE_VIEWS) $(PROJECT)/flow/slice_tree_view.tcl $(PROJECT)/constraints/pfe_slice.views.sdc
	test -f $(SLICE_ROUTED)
	mkdir -p $(TREE_VIEWS)
	$(call slice_tree_view,slow,$(SLICE_LIBS))
	$(call slice_tree_view,fast,$(SLICE_FAST))

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The routed levels as the hand-off reads them. A level is routed again only
# when its placement is newer than its GDS, and a failed route removes the
# GDS, so that the next make routes again. The top merges the slice's GDS and
# is timed with the slice's views, so it follows the routed slice.
SLICE_GDS := $(BUILD)/pfe_slice/final.gds
TOP_GDS   := $(BUILD)/pfe_top/final.gds

$(BUILD)/pfe_slice/final.def $(SLICE_GDS) &: $(call results,pfe_slice)/3_place.odb
	$(MAKE) --no-print-directory -f $(PROJECT)/tools/tools.mk route-slice || { rm -f $(SLICE_GDS); false; }

$(BUILD)/pfe_top/final.def $(TOP_GDS) &: $(SLICE_GDS) $(SLICE_TREE_VIEWS) $(call results,pfe_top)/3_place.odb
	$(MAKE) --no-print-directory -f $(PROJECT)/tools/tools.mk route-top || { rm -f $(TOP_GDS); false; }

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
RCX_RULES       := $(KIT)/rcx_patterns.rules
TOP_MEMORIES    := $(NLDM)/fakeram_256x64.lib $(NLDM)/fakeram7_64x256.lib

# Libraries of each corner. The memories have a typical view only, and the
# top reads the slice's view of the same corner.
SLICE_CORNER_SS := $(SLICE_LIBS)
SLICE_CORNER_TT := $(SLICE_TYP)
SLICE_CORNER_FF := $(SLICE_FAST)
TOP_CORNER_SS   := $(SLOW_LIBS) $(TOP_MEMORIES) $(HANDOFF)/pfe_slice_SS.lib
TOP_CORNER_TT   := $(TYP_LIBS) $(TOP_MEMORIES) $(HANDOFF)/pfe_slice_TT.lib
TOP_CORNER_FF   := $(FAST_LIBS) $(TOP_MEMORIES) $(HANDOFF)/pfe_slice_FF.lib

# Release 1.1 issues the engine's views from the ECO's layout (tools/eco.mk),
# and the slice's from the released slice. A grade names its own routed top
# (tools/grade.mk).
HANDOFF_TOP_WORK ?= $(PROJECT)/build/eco/pfe_top
HANDOFF_TOP_DB   := $(HANDOFF_TOP_WORK)/results/asap7/pfe_top/base/6_final.odb
HANDOFF_TOP_GDS  := $(HANDOFF_TOP_WORK)/final.gds
handoff_db        = $(if $(filter pfe_top,$(1)),$(HANDOFF_TOP_DB),$(call results,$(1))/6_final.odb)

# $(call handoff_script,level,script,log,variables)
define handoff_script
	mkdir -p $(HANDOFF) $(BUILD)/$(1)/handoff
	cd $(BUILD)/$(1)/handoff && PFE_DB=$(call handoff_db,$(1)) $(4) \
	  $(LAYPNR) -threads $(THREADS) -exit $(PROJECT)/flow/$(2) > $(3).log 2>&1 \
	  || (tail -30 $(3).log; false)
endef

# Netlists, one with supplies, from the routed databases
$(HANDOFF)/pfe_slice.v $(HANDOFF)/pfe_slice.pg.v &: $(SLICE_GDS) $(PROJECT)/flow/handoff_netlists.tcl
	$(call handoff_script,pfe_slice,handoff_netlists.tcl,netlists,PFE_LIBS='$(SLICE_LIBS)' \
	  PFE_NETLIST=$(HANDOFF)/pfe_slice.v PFE_PG_NETLIST=$(HANDOFF)/pfe_slice.pg.v)

$(HANDOFF)/pfe_top.v $(HANDOFF)/pfe_top.pg.v &: $(HANDOFF_TOP_GDS) $(PROJECT)/flow/handoff_netlists.tcl
	$(call handoff_script,pfe_top,handoff_netlists.tcl,netlists,PFE_LIBS='$(TOP_LIBS)' \
	  PFE_NETLIST=$(HANDOFF)/pfe_top.v PFE_PG_NETLIST=$(HANDOFF)/pfe_top.pg.v)

# Parasitics of each corner, extracted with the kit's rules as the flow's
# final stage does. The same session writes the level's timing view, from
# the functional constraints without port drivers. The slice's hand-off view
# is written here, not copied from the one that the top was laid out with,
# because its reset pin's checks are taken with ideal clocks.
$(HANDOFF)/pfe_slice_%.spef $(HANDOFF)/pfe_slice_%.lib: $(SLICE_GDS) $(PROJECT)/flow/handoff_corner.tcl \
                                                        $(PROJECT)/constraints/pfe_slice.views.sdc \
                                                        $(PROJECT)/constraints/pfe_slice.sdc
	$(call handoff_script,pfe_slice,handoff_corner.tcl,corner_$*,PFE_LIBS='$(SLICE_CORNER_$*)' \
	  PFE_CORNER=$* PFE_RULES=$(RCX_RULES) PFE_SPEF=$(HANDOFF)/pfe_slice_$*.spef \
	  PFE_VIEW_SDC=$(PROJECT)/constraints/pfe_slice.views.sdc PFE_LIBRARY=pfe_slice_$* PFE_LIB=$(HANDOFF)/pfe_slice_$*.lib)

$(HANDOFF)/pfe_top_%.spef $(HANDOFF)/pfe_top_%.lib: $(HANDOFF_TOP_GDS) $(HANDOFF)/pfe_slice_%.lib $(PROJECT)/flow/handoff_corner.tcl \
                                                    $(PROJECT)/constraints/pfe_top.views.sdc $(PROJECT)/constraints/pfe_top.sdc
	$(call handoff_script,pfe_top,handoff_corner.tcl,corner_$*,PFE_LIBS='$(TOP_CORNER_$*)' \
	  PFE_CORNER=$* PFE_RULES=$(RCX_RULES) PFE_SPEF=$(HANDOFF)/pfe_top_$*.spef \
	  PFE_VIEW_SDC=$(PROJECT)/constraints/pfe_top.views.sdc PFE_LIBRARY=pfe_top_$* PFE_LIB=$(HANDOFF)/pfe_top_$*.lib)


# Views of the test modes, one session per level, mode and corner. Each
# session extracts again, as the functional one does, because a view timed
# on the parasitics read from the written SPEF alone differs from it in the
# last digits. The extraction must equal the corner's issued parasitics.
# The engine's view of a mode is written with the slice's view of that mode.
HANDOFF_TEST_MODES := shift capture bist

# The corner's libraries, for the engine with the slice's view of the mode
# $(call mode_libs,level,mode,corner)
mode_libs = $(if $(filter pfe_top,$(1)), \
              $(subst $(HANDOFF)/pfe_slice_$(3).lib,$(HANDOFF)/pfe_slice_$(2)_$(3).lib,$(TOP_CORNER_$(3))), \
              $(SLICE_CORNER_$(3)))

# $(call mode_views,level,mode)
define mode_views
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(2)_$(corner).lib): $(HANDOFF)/$(1)_$(2)_%.lib: \
    $(HANDOFF)/$(1)_%.spef $(if $(filter pfe_top,$(1)),$(HANDOFF)/pfe_slice_$(2)_%.lib) \
    $(PROJECT)/flow/handoff_corner.tcl $(PROJECT)/flow/ideal_reset_pins.tcl \
    $(PROJECT)/constraints/$(1).views.sdc $(PROJECT)/constraints/$(1).sdc
	$$(call handoff_script,$(1),handoff_corner.tcl,view_$(2)_$$*,PFE_LIBS='$$(strip $$(call mode_libs,$(1),$(2),$$*))' \
	  PFE_CORNER=$$* PFE_RULES=$(RCX_RULES) PFE_SPEF=$(BUILD)/$(1)/handoff/view_$(2)_$$*.spef \
	  PFE_VIEW_SDC=$(PROJECT)/constraints/$(1).views.sdc PFE_VIEW_MODE=$(2) PFE_LIBRARY=$(1)_$(2)_$$* PFE_LIB=$$@.part)
	cmp $(BUILD)/$(1)/handoff/view_$(2)_$$*.spef $(HANDOFF)/$(1)_$$*.spef
	rm $(BUILD)/$(1)/handoff/view_$(2)_$$*.spef
	mv $$@.part $$@
endef

$(foreach level,pfe_slice pfe_top,$(foreach mode,$(HANDOFF_TEST_MODES),$(eval $(call mode_views,$(level),$(mode)))))
