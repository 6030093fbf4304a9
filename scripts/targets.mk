# ------------------------------------------------------------------------------
# targets.mk
# Targets that the sign-off does not measure, and flat timing
# ------------------------------------------------------------------------------

# Included by the project's Makefile after tools.mk, whose PROJECT, BUILD,
# FLOW_HOME and library lists it uses. Every check prints lines of the form
# "NAME: PASS|FAIL figure limit", and fails on any FAIL and on an input that
# it cannot read.

TARGETS_OUT  ?= $(BUILD)/targets
SIGNOFF_OUT  ?= $(BUILD)/signoff
FAULTS       := $(PROJECT)/tests/faults
STA          ?= sta
FLAT_TIMEOUT ?= 1800

.PHONY: targets targets-faults target-vt target-floorplan target-chains target-cells target-ir \
        flat-timing target-vt-fault target-floorplan-fault target-chains-fault target-cells-fault \
        target-ir-fault flat-timing-fault target-ir-period-fault flat-period-fault target-cells-spares-fault

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

flow_results = $(BUILD)/$(1)/results/asap7/$(1)/base

# The sign-off's own copy where a run has written one, else the flow's
# $(call signoff_or_flow,sign-off file,flow file)
signoff_or_flow = $(if $(wildcard $(1)),$(1),$(2))

SLICE_DEF     ?= $(BUILD)/pfe_slice/final.def
TOP_DEF       ?= $(BUILD)/pfe_top/final.def
SLICE_REPORT  ?= $(SIGNOFF_OUT)/pfe_slice/report.json
TOP_REPORT    ?= $(SIGNOFF_OUT)/pfe_top/report.json
SLICE_CHAINS  ?= $(BUILD)/pfe_slice/scan_chains.json
TOP_CHAINS    ?= $(BUILD)/pfe_top/scan_chains.json
SLICE_FINAL_V ?= $(call signoff_or_flow,$(SIGNOFF_OUT)/pfe_slice/layout/final.v,$(call flow_results,pfe_slice)/6_final.v)
TOP_FINAL_V   ?= $(call signoff_or_flow,$(SIGNOFF_OUT)/pfe_top/layout/final.v,$(call flow_results,pfe_top)/6_final.v)

# Parasitics by corner: the sign-off extracts one file per corner, the flow one in all
# $(call final_spef,level,corner)
final_spef = $(call signoff_or_flow,$(SIGNOFF_OUT)/$(1)/parasitics/$(2).spef,$(call flow_results,$(1))/6_final.spef)
SLICE_SPEF_SS ?= $(call final_spef,pfe_slice,SS)
SLICE_SPEF_FF ?= $(call final_spef,pfe_slice,FF)
TOP_SPEF_SS   ?= $(call final_spef,pfe_top,SS)
TOP_SPEF_FF   ?= $(call final_spef,pfe_top,FF)

SLICE_LEF     ?= $(BUILD)/pfe_slice/views/pfe_slice.lef

SLICE_INSTANCES := u_slice0 u_slice1 u_slice2 u_slice3

# A speed grade's core period in ps, empty for the releases. The IR sum
# scales each report's drop to it, and every flat session must find it in
# the constraints, which take it from FLAT_ENV.
TARGETS_PERIOD_PS ?=
FLAT_ENV          ?=

# The memories have a typical view only, read at both corners
MEMORY_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
               $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
               $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
FLAT_LIBS_SS := $(SLOW_LIBS) $(MEMORY_LIBS)
FLAT_LIBS_FF := $(FAST_LIBS) $(MEMORY_LIBS)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# make -k targets runs them all, past a failure
targets: target-vt target-floorplan target-chains target-cells target-ir flat-timing

target-vt:
	python3 $(PROJECT)/scripts/check_vt_mix.py --slice $(SLICE_DEF) --top $(TOP_DEF)

target-floorplan:
	python3 $(PROJECT)/scripts/check_floorplan_targets.py --slice $(SLICE_DEF) --top $(TOP_DEF) \
	  --slice-lef $(SLICE_LEF)

target-chains:
	python3 $(PROJECT)/scripts/check_chains.py \
	  --slice-chains $(SLICE_CHAINS) --slice-netlist $(SLICE_FINAL_V) \
	  --top-chains $(TOP_CHAINS) --top-netlist $(TOP_FINAL_V)

# A layout with spare cells counts them apart, from each level's DEF
TARGETS_SPARES ?=

target-cells:
	python3 $(PROJECT)/scripts/check_cells.py --slice $(SLICE_REPORT) --top $(TOP_REPORT) \
	  $(if $(TARGETS_SPARES),--slice-def $(SLICE_DEF) --top-def $(TOP_DEF))

target-ir:
	python3 $(PROJECT)/scripts/check_ir_sum.py --slice $(SLICE_REPORT) --top $(TOP_REPORT) \
	  $(if $(TARGETS_PERIOD_PS),--period-ps $(TARGETS_PERIOD_PS))

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# One sta session per mode and corner, a few minutes each; make -j 4
# flat-timing runs four side by side.
FLAT_MODES   := func shift capture bist
FLAT_CORNERS := SS FF
FLAT_RUNS    := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-$(mode)-$(corner)))

.PHONY: $(FLAT_RUNS) flat-spef

flat-timing: $(FLAT_RUNS)

# One flat SPEF a corner: each slice copy's parasitics stitched to the top's
# at the slice pins, so that every net that crosses a slice's edge is one
# network
$(TARGETS_OUT)/flat/engine_%.spef: FORCE
	mkdir -p $(TARGETS_OUT)/flat
	python3 $(PROJECT)/scripts/merge_spef.py --top $(TOP_SPEF_$*) --slice $(SLICE_SPEF_$*) \
	  --instances $(SLICE_INSTANCES) -o $@.part
	mv $@.part $@

.PHONY: FORCE
FORCE:

# A run passes when sta ends with status 0, which the script gives only
# after every line it prints has passed
# $(call flat_run,mode,corner,log name,extra constraints)
define flat_run
	mkdir -p $(TARGETS_OUT)/flat
	@echo "flat timing, $(1) at $(2): $(TARGETS_OUT)/flat/$(3).log"
	@cd $(TARGETS_OUT)/flat && FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SLICES='$(SLICE_INSTANCES)' \
	  FLAT_LIBS='$(FLAT_LIBS_$(2))' FLAT_SLICE_NETLIST=$(SLICE_FINAL_V) FLAT_TOP_NETLIST=$(TOP_FINAL_V) \
	  FLAT_SPEF=$(TARGETS_OUT)/flat/engine_$(2).spef \
	  FLAT_SDC=$(PROJECT)/constraints/pfe_top.$(1).sdc FLAT_REPORTS=$(TARGETS_OUT)/flat/$(3) \
	  FLAT_FAULT_SDC=$(4) FLAT_PERIOD_PS=$(TARGETS_PERIOD_PS) $(FLAT_ENV) \
	  timeout $(FLAT_TIMEOUT) $(STA) -no_init -exit $(PROJECT)/scripts/check_flat_timing.tcl \
	  > $(TARGETS_OUT)/flat/$(3).log 2>&1; \
	status=$$?; \
	grep -E '^(\S+: (PASS|FAIL) |  )' $(TARGETS_OUT)/flat/$(3).log; \
	test $$status = 0 || { echo "flat_$(3): sta ended with status $$status, see $(TARGETS_OUT)/flat/$(3).log"; false; }
endef

# The flat SPEFs are made once, ahead of the runs that read them
flat-spef: $(TARGETS_OUT)/flat/engine_SS.spef $(TARGETS_OUT)/flat/engine_FF.spef

$(FLAT_RUNS): flat-%: | flat-spef
	$(call flat_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(subst -,_,$*))

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# A target passes only when its check fails with the expected line
# $(call rejects,log name,expected line,command)
define rejects
	mkdir -p $(TARGETS_OUT)/faults
	if $(3) > $(TARGETS_OUT)/faults/$(1).log 2>&1; then \
	  cat $(TARGETS_OUT)/faults/$(1).log; echo "$(1): passed a bad input"; exit 1; fi
	grep -E '$(2)' $(TARGETS_OUT)/faults/$(1).log && echo "$(1): failed on the bad input, as it must" \
	  || { cat $(TARGETS_OUT)/faults/$(1).log; echo "$(1): failed without '$(2)'"; false; }
endef

targets-faults: target-vt-fault target-floorplan-fault target-chains-fault target-cells-fault \
                target-ir-fault flat-timing-fault flat-spef-fault

target-vt-fault:
	$(call rejects,vt,^slvt_share_slice: FAIL 30.0%,\
	  python3 $(PROJECT)/scripts/check_vt_mix.py --slice $(FAULTS)/slvt_heavy.def --top $(FAULTS)/slvt_heavy.def)

# The channel fault is read beside the slice's abstract, where the floorplan check looks for it
target-floorplan-fault:
	rm -rf $(TARGETS_OUT)/faults/channel && mkdir -p $(TARGETS_OUT)/faults/channel/pfe_top $(TARGETS_OUT)/faults/channel/pfe_slice
	cp $(FAULTS)/channel_wide.def $(TARGETS_OUT)/faults/channel/pfe_top/channel_wide.def
	ln -s $(abspath $(BUILD))/pfe_slice/views $(TARGETS_OUT)/faults/channel/pfe_slice/views
	$(call rejects,floorplan,^slice_utilization: FAIL,\
	  python3 $(PROJECT)/scripts/check_floorplan_targets.py --slice $(SLICE_DEF) \
	  --slice-config $(FAULTS)/slice_core_wide.mk --top $(TARGETS_OUT)/faults/channel/pfe_top/channel_wide.def)
	grep '^channel_south: FAIL 14.31um' $(TARGETS_OUT)/faults/floorplan.log \
	  || { echo "floorplan: failed without 'channel_south: FAIL 14.31um'"; false; }

target-chains-fault:
	$(call rejects,chains,no lockup latch: chain chain13: u_core_second \(clk\) to u_ring_second \(ring_clk\),\
	  python3 $(PROJECT)/scripts/check_chains.py \
	  --slice-chains $(FAULTS)/chains_unlatched.json --slice-netlist $(FAULTS)/chains_unlatched.v \
	  --top-chains $(FAULTS)/chains_unlatched.json --top-netlist $(FAULTS)/chains_unlatched.v)
	! grep 'chain chain12: u_core_first' $(TARGETS_OUT)/faults/chains.log \
	  || { echo "chains: the latched crossing of chain 12 was reported"; false; }

target-cells-fault:
	$(call rejects,cells,^slice_cells: FAIL 25300,\
	  python3 $(PROJECT)/scripts/check_cells.py --slice $(FAULTS)/cells_grown.json --top $(FAULTS)/cells_grown.json)

# The grown report against a layout with spares, whose cells it does not hold
target-cells-spares-fault:
	$(call rejects,cells_spares,^slice_cells: FAIL cannot read .* holds [0-9]+ cells. the report 25300,\
	  python3 $(PROJECT)/scripts/check_cells.py --slice $(FAULTS)/cells_grown.json --top $(FAULTS)/cells_grown.json \
	  --slice-def $(SLICE_DEF) --top-def $(TOP_DEF))

target-ir-fault:
	$(call rejects,ir,^ir_drop_engine_VDD: FAIL,\
	  python3 $(PROJECT)/scripts/check_ir_sum.py --slice $(FAULTS)/ir_slice.json --top $(FAULTS)/ir_top.json)

# The functional mode at the fast corner, with one slice's registers clocked late
flat-timing-fault:
	$(call rejects,flat,^clock_skew_u_slice3_func_FF: FAIL,\
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-fault-run)

# The slice's parasitics without the net of its port bc_addr[0]: the top's
# net that reaches that pin cannot be stitched
flat-spef-fault:
	mkdir -p $(TARGETS_OUT)/faults
	awk '/^\*D_NET/ {net = $$0; held = ""} {if (net != "") held = held $$0 "\n"; else print} \
	  /^\*P bc_addr\[0\] / {drop = 1} /^\*END/ {if (!drop) printf "%s", held; net = ""; held = ""; drop = 0}' \
	  $(SLICE_SPEF_FF) > $(TARGETS_OUT)/faults/slice_without_port.spef
	$(call rejects,flat_spef,^merge_spef: FAIL top net .* a pin that the slice.s parasitics lack,\
	  python3 $(PROJECT)/scripts/merge_spef.py --top $(TOP_SPEF_FF) --slice $(TARGETS_OUT)/faults/slice_without_port.spef \
	  --instances $(SLICE_INSTANCES) -o $(TARGETS_OUT)/faults/engine_without_port.spef)

.PHONY: flat-fault-run flat-spef-fault
flat-fault-run: $(TARGETS_OUT)/flat/engine_FF.spef
	$(call flat_run,func,FF,fault_func_FF,$(FAULTS)/flat_late_slice_clock.sdc)

# ------------------------------------------------------------------------------
# Bad inputs of a speed grade
# ------------------------------------------------------------------------------

# Both levels' reports of a workload at release 1.0's clock, within every
# share and within 3% at that clock: held to the 1.0 GHz grade's 1,000 ps
# they must fail
target-ir-period-fault:
	test -n "$(TARGETS_PERIOD_PS)"
	mkdir -p $(TARGETS_OUT)/faults
	python3 $(PROJECT)/scripts/check_ir_sum.py --slice $(FAULTS)/ir_slice_release_clock.json \
	  --top $(FAULTS)/ir_top_release_clock.json > $(TARGETS_OUT)/faults/ir_period_release.log \
	  || { cat $(TARGETS_OUT)/faults/ir_period_release.log; echo "ir_period: the reports fail at their own clock"; false; }
	$(call rejects,ir_period,^ir_drop_engine_VDD: FAIL 3.19%,\
	  python3 $(PROJECT)/scripts/check_ir_sum.py --slice $(FAULTS)/ir_slice_release_clock.json \
	  --top $(FAULTS)/ir_top_release_clock.json --period-ps $(TARGETS_PERIOD_PS))

# A grade's flat session without the grade's variables, in which the
# constraints give release 1.0's period
flat-period-fault:
	test -n "$(TARGETS_PERIOD_PS)"
	$(call rejects,flat_period,^flat_period_func_FF: FAIL 1111ps,\
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-period-fault-run FLAT_ENV=)

.PHONY: flat-period-fault-run
flat-period-fault-run: $(TARGETS_OUT)/flat/engine_FF.spef
	$(call flat_run,func,FF,fault_period_func_FF)

# ------------------------------------------------------------------------------
# Spare flops' clock arrival of a speed grade
# ------------------------------------------------------------------------------

# Each spare flop's clock arrival in the functional mode against the mean of
# the registers of its clock within the radius, by cell centre, on the
# grade's routed layouts. One sta session per level and corner, half a minute
# each; make -j 4 spares-clock-1ghz runs all four side by side. The netlists
# and parasitics are the sign-off's own where its run has written them, else
# the flow's, and the top reads the slice's timing views.
SPARES_CLOCK_OUT    ?= $(BUILD)/spares_clock
SPARES_CLOCK_FAULTS ?= $(BUILD)/faults/spares_clock
SPARES_CLOCK_RADIUS ?= 25
SPARES_CLOCK_RUNS   := $(foreach level,slice top,$(foreach corner,SS FF,spares-clock-$(level)-$(corner)))

spares_clock_design_slice  := pfe_slice
spares_clock_design_top    := pfe_top
spares_clock_work_slice     = $(GRADE_SLICE_WORK)
spares_clock_work_top       = $(GRADE_TOP_WORK)
spares_clock_signoff_slice  = $(GRADE_SLICE_SIGNOFF)
spares_clock_signoff_top    = $(GRADE_TOP_SIGNOFF)
spares_clock_view_SS        = $(GRADE_SLICE_WORK)/views/pfe_slice_slow.lib
spares_clock_view_FF        = $(GRADE_SLICE_WORK)/views/pfe_slice_fast.lib

# $(call spares_clock_flow,level,file)
spares_clock_flow    = $(spares_clock_work_$(1))/results/asap7/$(spares_clock_design_$(1))/base/$(2)
spares_clock_netlist = $(call signoff_or_flow,$(spares_clock_signoff_$(1))/layout/final.v,$(call spares_clock_flow,$(1),6_final.v))
spares_clock_spef    = $(call signoff_or_flow,$(spares_clock_signoff_$(1))/parasitics/$(2).spef,$(call spares_clock_flow,$(1),6_final.spef))

.PHONY: spares-clock-1ghz spares-clock-fault-1ghz spares-clock-fault-run $(SPARES_CLOCK_RUNS)

spares-clock-1ghz: $(SPARES_CLOCK_RUNS)

# Registers near each spare flop, from the level's routed DEF
$(SPARES_CLOCK_OUT)/pfe_%.neighbours.tsv: FORCE
	mkdir -p $(@D)
	python3 $(PROJECT)/scripts/spare_neighbours.py --def $(spares_clock_work_$*)/final.def --lef $(CELL_LEFS) \
	  --radius $(SPARES_CLOCK_RADIUS) -o $@

# A run passes when sta ends with status 0, which the script gives only
# after every line it prints has passed
# $(call spares_clock_run,level,corner,netlist,folder,name)
define spares_clock_run
	mkdir -p $(4)
	@echo "spare clock, $(1) at $(2): $(4)/$(5).log"
	@cd $(4) && $(GRADE_VARS) SPARE_LABEL=$(1)_$(2) SPARE_DESIGN=$(spares_clock_design_$(1)) \
	  SPARE_LIBS='$(FLAT_LIBS_$(2)) $(if $(filter top,$(1)),$(spares_clock_view_$(2)))' \
	  SPARE_NETLISTS=$(3) SPARE_SPEF=$(call spares_clock_spef,$(1),$(2)) \
	  SPARE_SDC=$(PROJECT)/constraints/$(spares_clock_design_$(1)).func.sdc SPARE_PERIOD_PS=$(GRADE_PERIOD_PS) \
	  SPARE_NEIGHBOURS=$(SPARES_CLOCK_OUT)/$(spares_clock_design_$(1)).neighbours.tsv SPARE_OUT=$(4)/$(5).tsv \
	  timeout $(FLAT_TIMEOUT) $(STA) -no_init -threads 1 -exit $(PROJECT)/scripts/spare_clock.tcl \
	  > $(4)/$(5).log 2>&1; \
	status=$$?; \
	grep -E '^(\S+: (PASS|FAIL) |  )' $(4)/$(5).log; \
	test $$status = 0 || { echo "spare_clock_$(1)_$(2): sta ended with status $$status, see $(4)/$(5).log"; false; }
endef

$(filter spares-clock-slice-%,$(SPARES_CLOCK_RUNS)): spares-clock-slice-%: $(SPARES_CLOCK_OUT)/pfe_slice.neighbours.tsv
	test -n "$(GRADE_PERIOD_PS)"
	$(call spares_clock_run,slice,$*,$(call spares_clock_netlist,slice),$(SPARES_CLOCK_OUT),pfe_slice_$*)

$(filter spares-clock-top-%,$(SPARES_CLOCK_RUNS)): spares-clock-top-%: $(SPARES_CLOCK_OUT)/pfe_top.neighbours.tsv
	test -n "$(GRADE_PERIOD_PS)"
	$(call spares_clock_run,top,$*,$(call spares_clock_netlist,top),$(SPARES_CLOCK_OUT),pfe_top_$*)

# The slice's netlist without spare_g03_flop_2, timed against the spare
# flops that its layout holds, at the fast corner
spares-clock-fault-1ghz: TARGETS_OUT = $(SPARES_CLOCK_FAULTS)

spares-clock-fault-1ghz: $(SPARES_CLOCK_OUT)/pfe_slice.neighbours.tsv
	mkdir -p $(SPARES_CLOCK_FAULTS)
	awk -f $(FAULTS)/spare_flop_unlisted.awk $(call spares_clock_netlist,slice) \
	  > $(SPARES_CLOCK_FAULTS)/pfe_slice_without_flop.v
	! cmp -s $(call spares_clock_netlist,slice) $(SPARES_CLOCK_FAULTS)/pfe_slice_without_flop.v
	$(call rejects,spare_clock,^spare_clock_flops_slice_FF: FAIL 35 =36,\
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spares-clock-fault-run)
	grep '^  spare_g03_flop_2: not a register of the netlist$$' $(SPARES_CLOCK_FAULTS)/faults/spare_clock.log \
	  || { echo "spare_clock: failed without 'spare_g03_flop_2: not a register of the netlist'"; false; }

spares-clock-fault-run:
	$(call spares_clock_run,slice,FF,$(SPARES_CLOCK_FAULTS)/pfe_slice_without_flop.v,$(SPARES_CLOCK_FAULTS),pfe_slice_without_flop_FF)
