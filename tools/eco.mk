# ------------------------------------------------------------------------------
# eco.mk
# Release 1.1 ECO on the routed engine
# ------------------------------------------------------------------------------

# Included by the project's Makefile after tools.mk. The ECO starts from the
# routed 1.0 top, which tools.mk builds, and from the patched copy of the
# sources in $(ECO)/src, which the Makefile's eco-source target writes.

# The ECO's sign-off configuration names build/eco, so this folder does not
# follow BUILD
ECO         := $(PROJECT)/build/eco
ECO_SYNTH   := $(ECO)/synth
ECO_WORK    := $(ECO)/pfe_top
ECO_RESULTS := $(ECO_WORK)/results/asap7/pfe_top/base
ECO_FROZEN  := $(call results,pfe_top)/6_final.odb

ECO_RTL := $(ECO)/src/rtl/pfe_pkg.sv $(sort $(wildcard $(ECO)/src/rtl/lib/*.sv)) \
           $(sort $(wildcard $(ECO)/src/rtl/slice/*.sv)) $(sort $(wildcard $(ECO)/src/rtl/top/*.sv))

# The router's layers, as the top's flow settings give them
top_setting = $(shell sed -n 's/^export $(1) *= *//p' $(PROJECT)/flow/pfe_top/config.mk)

.PHONY: eco eco-layout eco-synth

# The patched sources first, so that the rules below see their files
eco:
	$(MAKE) --no-print-directory eco-source
	$(MAKE) --no-print-directory eco-layout

eco-synth: $(ECO_SYNTH)/pfe_top.v

eco-layout: $(ECO_WORK)/final.def $(ECO_WORK)/final.gds $(ECO_WORK)/final.v

# ------------------------------------------------------------------------------
# Patched netlist and the patch
# ------------------------------------------------------------------------------

$(ECO_SYNTH)/pfe_top.v: $(ECO_RTL) $(PROJECT)/constraints/pfe_top.sdc $(PROJECT)/constraints/pfe_top.flow.sdc \
                        $(PROJECT)/tools/synth.tcl $(BUILD)/pfe_slice/views/pfe_slice_slow.lib
	$(call synthesize,pfe_top,$(ECO_RTL),$(PROJECT)/constraints/pfe_top.flow.sdc,$(TOP_LIBS),$(TOP_LEFS),pfe_slice,$(ECO_SYNTH))

# The routed 1.0 netlist, as the patch is computed against it
$(ECO)/frozen.v: $(TOP_GDS) $(PROJECT)/flow/handoff_netlists.tcl
	mkdir -p $(ECO)
	cd $(ECO) && PFE_DB=$(ECO_FROZEN) PFE_LIBS='$(TOP_LIBS)' PFE_NETLIST=$(ECO)/frozen.v \
	  PFE_PG_NETLIST=$(ECO)/frozen.pg.v $(LAYPNR) -exit $(PROJECT)/flow/handoff_netlists.tcl \
	  > $(ECO)/frozen.log 2>&1 || (tail -20 $(ECO)/frozen.log; false)

# The scan outputs are added by the layout and tied low in the RTL, and
# scan_en is held low, as the sign-off's equivalence check does
$(ECO)/patch.tcl $(ECO)/patch.json &: $(ECO)/frozen.v $(ECO_SYNTH)/pfe_top.v $(PROJECT)/scripts/eco_compare.py
	python3 $(PROJECT)/scripts/eco_compare.py --routed $(ECO)/frozen.v --patched $(ECO_SYNTH)/pfe_top.v \
	  --liberty $(TOP_LIBS) --hold scan_en=0 --inserted 'scan_out*' --expect-changes \
	  --patch $(ECO)/patch.json --tcl $(ECO)/patch.tcl > $(ECO)/compare.log 2>&1 \
	  || (grep -v '^  ' $(ECO)/compare.log; false)
	grep -v '^  ' $(ECO)/compare.log

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The patch on the routed database, then the flow's own final stages
# (extraction, reports, GDS) in a work folder of the ECO's own
$(ECO_RESULTS)/6_1_fill.odb: $(ECO)/patch.tcl $(ECO_FROZEN) $(PROJECT)/flow/eco.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_WORK)/reports
	rm -f $(ECO_RESULTS)/6_*
	cd $(ECO_WORK) && PFE_DB=$(ECO_FROZEN) PFE_PATCH=$(ECO)/patch.tcl PFE_RESULTS=$(ECO_RESULTS) \
	  PFE_REPORTS=$(ECO_WORK)/reports MIN_ROUTING_LAYER=$(call top_setting,MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(call top_setting,MAX_ROUTING_LAYER) \
	  MIN_CLK_ROUTING_LAYER=$(call top_setting,MIN_CLK_ROUTING_LAYER) \
	  $(LAYPNR) -threads $(THREADS) -exit $(PROJECT)/flow/eco.tcl > $(ECO_WORK)/eco.log 2>&1 \
	  || (tail -30 $(ECO_WORK)/eco.log; rm -f $@; false)
	cp $(call results,pfe_top)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	grep '^eco:' $(ECO_WORK)/eco.log

# The DEF is moved into place last, so that a failed step leaves no result
$(ECO_WORK)/final.def $(ECO_WORK)/final.gds &: $(ECO_RESULTS)/6_1_fill.odb $(SLICE_GDS)
	rm -f $(ECO_WORK)/final.def $(ECO_WORK)/final.gds
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/flow/pfe_top/config.mk \
	  WORK_HOME=$(ECO_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	  PFE_SLICE_VIEWS=$(BUILD)/pfe_slice/views do-6_report do-gds > $(ECO_WORK)/final.log 2>&1 \
	  || (tail -30 $(ECO_WORK)/final.log; false)
	cd $(ECO_WORK) && PFE_DB=$(ECO_RESULTS)/6_final.odb PFE_DEF=$(ECO_WORK)/final.def.part \
	  $(LAYPNR) -exit $(PROJECT)/flow/final_def.tcl > final_def.log 2>&1 || (tail -20 final_def.log; false)
	klayout -zz -r $(PROJECT)/flow/merge_gds.py -rd top=$(ECO_RESULTS)/6_final.gds \
	  -rd blocks=$(SLICE_GDS) -rd out=$(ECO_WORK)/final.gds
	cd $(ECO_WORK) && PFE_DB=$(ECO_RESULTS)/6_final.odb PFE_SCAN_END_LOCKUP=0 PFE_CHAINS_FILE=$(ECO_WORK)/scan_chains.json \
	  $(LAYPNR) -exit $(PROJECT)/flow/scan_chains.tcl > scan_chains.log 2>&1 || (tail -20 scan_chains.log; false)
	grep FLW-0982 $(ECO_WORK)/scan_chains.log
	cmp $(BUILD)/pfe_top/scan_chains.json $(ECO_WORK)/scan_chains.json
	python3 $(PROJECT)/scripts/check_floorplan.py pfe_top $(ECO_WORK)/final.def.part --stage routed \
	  --slice-lef $(BUILD)/pfe_slice/views/pfe_slice.lef
	mv $(ECO_WORK)/final.def.part $(ECO_WORK)/final.def

$(ECO_WORK)/scan_chains.json: $(ECO_WORK)/final.gds

# The final netlist that the project's own checks read
$(ECO_WORK)/final.v: $(ECO_WORK)/final.def $(PROJECT)/flow/handoff_netlists.tcl
	cd $(ECO_WORK) && PFE_DB=$(ECO_RESULTS)/6_final.odb PFE_LIBS='$(TOP_LIBS)' PFE_NETLIST=$@ \
	  PFE_PG_NETLIST=$(ECO_WORK)/final.pg.v $(LAYPNR) -exit $(PROJECT)/flow/handoff_netlists.tcl \
	  > netlists.log 2>&1 || (tail -20 netlists.log; false)
