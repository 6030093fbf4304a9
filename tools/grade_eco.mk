# ------------------------------------------------------------------------------
# grade_eco.mk
# Revision 3 metal-only fix on the routed 1.0 GHz top
# ------------------------------------------------------------------------------

# Included by the project's Makefile after rev3.mk. The fix starts from the
# base's routed top (build/1ghz/pfe_top, run top-1ghz-8) and the pin moves in
# eco/rev3_edits.txt. Its work folder is laid out as the flow's, so that the
# hand-off rules can read it as a top's work folder.

REV3_WORK    := $(REV3)/pfe_top
REV3_RESULTS := $(REV3_WORK)/results/asap7/pfe_top/base
REV3_FIX     := $(REV3_WORK)/fix
REV3_EDITS   := $(PROJECT)/eco/rev3_edits.txt
REV3_BASE_DB := $(GRADE)/pfe_top/results/asap7/pfe_top/base/6_final.odb
REV3_MAX     := M5
REV3_LEFS    := $(CELL_LEFS) $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram7_64x256.lef \
                $(GRADE)/pfe_slice/views/pfe_slice.lef
REV3_SLICE_GDS := $(GRADE)/pfe_slice/final.gds

.PHONY: grade-eco grade-eco-layout rev3-plan-check rev3-plan-fault rev3-components rev3-components-fault

grade-eco:
	$(MAKE) --no-print-directory rev3-source
	$(MAKE) --no-print-directory rev3-synth
	$(MAKE) --no-print-directory grade-eco-layout

grade-eco-layout: $(REV3_WORK)/final.def $(REV3_WORK)/final.gds $(REV3_WORK)/final.v

# ------------------------------------------------------------------------------
# Plan check
# ------------------------------------------------------------------------------

# The base's routed netlist with the pin moves applied must compute what the
# revision 3 netlist computes, register by register, on random words; the
# base's netlist as it is must not. Random words almost never leave all 18
# fail bits low, so the new OR is proved by the sign-off's equivalence check,
# not here.
$(REV3)/plan/edited.v: $(GRADE)/pfe_top/final.def $(REV3_EDITS) $(PROJECT)/scripts/eco_edits.py
	mkdir -p $(@D)
	python3 $(PROJECT)/scripts/eco_edits.py --netlist $(REV3_BASE_DB:.odb=.v) --edits $(REV3_EDITS) \
	  --out $@ > $(REV3)/plan/edits.log || (cat $(REV3)/plan/edits.log; false)
	grep -v '^  ' $(REV3)/plan/edits.log

rev3-plan-check: $(REV3)/plan/edited.v $(REV3_SYNTH)/pfe_top.v
	python3 $(PROJECT)/scripts/eco_compare.py --routed $(REV3)/plan/edited.v --patched $(REV3_SYNTH)/pfe_top.v \
	  --liberty $(REV3_LIBS) --hold scan_en=0 --inserted 'scan_out*' \
	  --patch $(REV3)/plan/compare.json > $(REV3)/plan/compare.log 2>&1 || (cat $(REV3)/plan/compare.log; false)
	grep -v '^  ' $(REV3)/plan/compare.log
	grep -q '^changed points: 0$$' $(REV3)/plan/compare.log

rev3-plan-fault: $(REV3_SYNTH)/pfe_top.v
	mkdir -p $(BUILD)/faults/rev3_plan
	python3 $(PROJECT)/scripts/eco_compare.py --routed $(REV3_BASE_DB:.odb=.v) --patched $(REV3_SYNTH)/pfe_top.v \
	  --liberty $(REV3_LIBS) --hold scan_en=0 --inserted 'scan_out*' \
	  --patch $(BUILD)/faults/rev3_plan/compare.json > $(BUILD)/faults/rev3_plan/compare.log 2>&1
	! grep -q '^changed points: 0$$' $(BUILD)/faults/rev3_plan/compare.log
	grep '^  changed ' $(BUILD)/faults/rev3_plan/compare.log
	@echo "rev3-plan-fault: the base's netlist without the pin moves fails"

# ------------------------------------------------------------------------------
# Pin moves and routes
# ------------------------------------------------------------------------------

# Every net that the fix leaves alone is held as it is routed, and the changed
# nets are routed up to M5, so the masks above M5 are not made again
$(REV3_FIX)/routed.def $(REV3_FIX)/nets.txt &: $(REV3_BASE_DB) $(REV3_EDITS) $(PROJECT)/flow/rev3_fix.tcl
	rm -rf $(REV3_FIX) && mkdir -p $(REV3_FIX)
	cd $(REV3_FIX) && PFE_DB=$(REV3_BASE_DB) PFE_EDITS=$(REV3_EDITS) PFE_UNROUTED_DEF=$(REV3_FIX)/unrouted.def \
	  PFE_ROUTED_DEF=$(REV3_FIX)/routed.part PFE_REPORTS=$(REV3_FIX) PFE_MAX_LAYER=$(REV3_MAX) \
	  MIN_ROUTING_LAYER=$(call top_setting,MIN_ROUTING_LAYER) \
	  $(LAYPNR) -threads $(THREADS) -exit $(PROJECT)/flow/rev3_fix.tcl > $(REV3_FIX)/fix.log 2>&1 \
	  || (tail -30 $(REV3_FIX)/fix.log; false)
	grep -E '^rev3_fix:|DRT-0199|GRT-9038' $(REV3_FIX)/fix.log | tail -6
	test ! -s $(REV3_FIX)/rev3_route_drc.rpt
	mv $(REV3_FIX)/rev3_nets.txt $(REV3_FIX)/nets.txt
	mv $(REV3_FIX)/routed.part $(REV3_FIX)/routed.def

# The base's DEF with the changed nets spliced in, read into a database and
# written again. The database is the one that the hand-off rules read.
$(REV3_WORK)/final.def $(REV3_RESULTS)/6_final.odb &: $(REV3_FIX)/routed.def $(GRADE)/pfe_top/final.def \
                                                      $(PROJECT)/scripts/def_splice.py $(PROJECT)/flow/def_db.tcl
	mkdir -p $(REV3_RESULTS)
	rm -f $(REV3_WORK)/final.def
	python3 $(PROJECT)/scripts/def_splice.py --base $(GRADE)/pfe_top/final.def --routed $(REV3_FIX)/routed.def \
	  --nets $(REV3_FIX)/nets.txt --out $(REV3_FIX)/spliced.def
	cd $(REV3_WORK) && PFE_LEFS='$(REV3_LEFS)' PFE_DEF=$(REV3_FIX)/spliced.def PFE_DB=$(REV3_RESULTS)/6_final.odb \
	  PFE_DEF_OUT=$(REV3_RESULTS)/6_final.def $(LAYPNR) -exit $(PROJECT)/flow/def_db.tcl > def_db.log 2>&1 \
	  || (tail -20 def_db.log; false)
	cp $(GRADE)/pfe_top/results/asap7/pfe_top/base/6_final.sdc $(REV3_RESULTS)/6_final.sdc
	cd $(REV3_WORK) && PFE_DB=$(REV3_RESULTS)/6_final.odb PFE_SCAN_END_LOCKUP=0 PFE_CHAINS_FILE=$(REV3_WORK)/scan_chains.json \
	  $(LAYPNR) -exit $(PROJECT)/flow/scan_chains.tcl > scan_chains.log 2>&1 || (tail -20 scan_chains.log; false)
	grep FLW-0982 $(REV3_WORK)/scan_chains.log
	cmp $(GRADE)/pfe_top/scan_chains.json $(REV3_WORK)/scan_chains.json
	python3 $(PROJECT)/scripts/check_floorplan.py pfe_top $(REV3_RESULTS)/6_final.def --stage routed \
	  --slice-lef $(GRADE)/pfe_slice/views/pfe_slice.lef
	cp $(REV3_RESULTS)/6_final.def $(REV3_WORK)/final.def

$(REV3_WORK)/scan_chains.json: $(REV3_WORK)/final.def

# The flow's GDS step on the final DEF, then the slice's GDS merged in
$(REV3_WORK)/final.gds: $(REV3_WORK)/final.def $(REV3_SLICE_GDS)
	rm -f $@ $(REV3_RESULTS)/6_final.gds $(REV3_RESULTS)/6_1_merged.gds
	mkdir -p $(REV3_WORK)/logs/asap7/pfe_top/base $(REV3_WORK)/reports/asap7/pfe_top/base
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/flow/pfe_top/config.mk \
	  WORK_HOME=$(REV3_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	  PFE_SLICE_VIEWS=$(GRADE)/pfe_slice/views do-gds > $(REV3_WORK)/gds.log 2>&1 \
	  || (tail -30 $(REV3_WORK)/gds.log; false)
	klayout -zz -r $(PROJECT)/flow/merge_gds.py -rd top=$(REV3_RESULTS)/6_final.gds \
	  -rd blocks=$(REV3_SLICE_GDS) -rd out=$@

# The final netlist that the project's own checks read
$(REV3_WORK)/final.v: $(REV3_WORK)/final.def $(PROJECT)/flow/handoff_netlists.tcl
	cd $(REV3_WORK) && PFE_DB=$(REV3_RESULTS)/6_final.odb PFE_LIBS='$(REV3_LIBS)' PFE_NETLIST=$@ \
	  PFE_PG_NETLIST=$(REV3_WORK)/final.pg.v $(LAYPNR) -exit $(PROJECT)/flow/handoff_netlists.tcl \
	  > netlists.log 2>&1 || (tail -20 netlists.log; false)

# ------------------------------------------------------------------------------
# Cells unchanged
# ------------------------------------------------------------------------------

# The COMPONENTS sections of the base's and revision 3's final DEFs must be
# equal line for line: every cell, fill included, with its master, place and
# orientation
# $(call compare_components,base DEF,fix DEF,folder)
define compare_components
	mkdir -p $(3)
	sed -n '/^COMPONENTS /,/^END COMPONENTS/p' $(1) > $(3)/components.base
	sed -n '/^COMPONENTS /,/^END COMPONENTS/p' $(2) > $(3)/components.eco
	test -s $(3)/components.base
	cmp $(3)/components.base $(3)/components.eco
	@echo "rev3-components: $$(grep -c '^ *- ' $(3)/components.eco) cells, each with its master, place and orientation unchanged"
endef

rev3-components: $(REV3_WORK)/final.def
	$(call compare_components,$(GRADE)/pfe_top/final.def,$(REV3_WORK)/final.def,$(REV3)/plan)

# Bad input: one spare moved by a site must fail
REV3_COMPONENTS_FAULTS := $(BUILD)/faults/rev3_components

rev3-components-fault: $(REV3_WORK)/final.def
	rm -rf $(REV3_COMPONENTS_FAULTS) && mkdir -p $(REV3_COMPONENTS_FAULTS)
	sed -f $(PROJECT)/tests/faults/rev3_spare_moved.sed $(REV3_WORK)/final.def > $(REV3_COMPONENTS_FAULTS)/final.def
	sed -n '/^COMPONENTS /,/^END COMPONENTS/p' $(GRADE)/pfe_top/final.def > $(REV3_COMPONENTS_FAULTS)/components.base
	sed -n '/^COMPONENTS /,/^END COMPONENTS/p' $(REV3_COMPONENTS_FAULTS)/final.def > $(REV3_COMPONENTS_FAULTS)/components.eco
	! cmp $(REV3_COMPONENTS_FAULTS)/components.base $(REV3_COMPONENTS_FAULTS)/components.eco \
	  > $(REV3_COMPONENTS_FAULTS)/check.log 2>&1
	grep -q 'differ' $(REV3_COMPONENTS_FAULTS)/check.log
	@echo "rev3-components-fault: the moved spare failed"
