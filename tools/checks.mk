# ------------------------------------------------------------------------------
# checks.mk
# Poppy runs of the reset, BIST, IDCODE and scan checks
# ------------------------------------------------------------------------------

# Included by the project's Makefile after tools.mk, whose PROJECT, BUILD,
# FLOW_HOME and RTL lists it uses, and after grade.mk for the 1.0 GHz grade.

POPPY          := poppy
CHECKS         := $(BUILD)/checks
CHECK_SEED     ?= 1
CHECK_THREADS  ?= 1
CHECK_TIMEOUT  ?= 3600

# Netlists under test: the synthesized ones until the layout gives routed,
# stitched netlists. The scan checks need the stitched netlists and the chain
# definitions that the layout writes. The checks never build a netlist: a
# missing one fails the check.
NETLIST_TOP        ?= $(BUILD)/pfe_top/synth/pfe_top.v
NETLIST_SLICE      ?= $(BUILD)/pfe_slice/synth/pfe_slice.v
SCAN_CHAINS_SLICE  ?= $(BUILD)/pfe_slice/scan_chains.json
SCAN_CHAINS_TOP    ?= $(BUILD)/pfe_top/scan_chains.json

.PHONY: checks-rtl checks-netlist check-faults xcheck-rtl xcheck-netlist bist-rtl bist-netlist \
        idcode-rtl scan-shift-slice scan-shift-top xcheck-fault bist-fault idcode-fault scan-shift-fault \
        checks-1ghz checks-rtl-1ghz check-faults-1ghz bist-period-fault bist-any-fail-fault idcode-rev3-fault

checks-rtl:     xcheck-rtl bist-rtl idcode-rtl
checks-netlist: xcheck-netlist bist-netlist scan-shift-slice scan-shift-top
check-faults:   xcheck-fault bist-fault idcode-fault scan-shift-fault

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# RTL and tests come from the project, or from the ECO's patched copy of its
# rtl, tb and tests folders
CHECK_SOURCE ?= $(PROJECT)

# Kit cells that a patched RTL places run on the kit's own models, which a
# grade names here. The releases' RTL places only the clock gate, whose model
# is in tb/models.
RTL_CELL_MODELS ?=

RTL_FILES    := $(patsubst $(PROJECT)/rtl/%,$(CHECK_SOURCE)/rtl/%,$(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP)) \
                $(sort $(wildcard $(CHECK_SOURCE)/tb/models/*.sv)) $(RTL_CELL_MODELS)
MACRO_MODELS := $(sort $(wildcard $(CHECK_SOURCE)/tb/models/fake*.sv))

# The kit's models are RVT only, so the netlists are read with every cell
# renamed to its RVT twin. The three Vt flavours of a cell share one function.
CELL_DIR    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(sort $(wildcard $(CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(CELL_DIR)/empty.v
to_rvt      := sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t_)(L|SL)\b/\1R/g'

# Both levels' routed netlists share one file name, so the copies are numbered
# $(call take_netlists,folder,netlists)
define take_netlists
	rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) > $(1)/files.f
	number=0; for netlist in $(2); do \
	  test -f $$netlist || { echo "no netlist $$netlist"; exit 1; }; \
	  number=$$((number + 1)); \
	  $(to_rvt) $$netlist > $(1)/netlist_$$number.v || exit 1; \
	  echo $(1)/netlist_$$number.v >> $(1)/files.f; \
	done
endef

# A fault patch is applied to a copy of the RTL, never to the project's own
# $(call take_rtl,folder,fault patch)
define take_rtl
	rm -rf $(1) && mkdir -p $(1)
	$(if $(2),cp -r $(CHECK_SOURCE)/rtl $(1)/rtl && patch -s -d $(1) -p1 < $(2))
	printf '%s\n' $(if $(2),$(subst $(CHECK_SOURCE)/rtl/,$(1)/rtl/,$(RTL_FILES)),$(RTL_FILES)) > $(1)/files.f
endef

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# Netlists run from unknown flop states, with the cells' timing off
POPPY_NETLIST := -nospecify

# A speed grade's core period in ps for the reset, BIST and IDCODE runs.
# Empty, the testbenches keep release 1.0's 1,111 ps.
CHECK_PERIOD_PS ?=
CLK_OPTION      := $(if $(CHECK_PERIOD_PS),+clk_period_ps=$(CHECK_PERIOD_PS))

# A run given a core period must also report it, as measured at the design
# $(call clocked,folder,log,testbench and options)
clocked = $(if $(findstring +clk_period_ps=,$(3)),&& { grep -q '^clk period $(CHECK_PERIOD_PS) ps$$' $(1)/$(2).log \
            || { echo "$(2): clk not at $(CHECK_PERIOD_PS) ps"; false; }; })

# $(call poppy_run,folder,log,testbench top,testbench and options)
poppy_run = cd $(1) && timeout $(CHECK_TIMEOUT) $(POPPY) sim -f files.f $(4) --top $(3) \
              --seed $(CHECK_SEED) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) > $(2).log 2>&1

# A run passes when it ends with its PASS line and exit status 0
# $(call passes,folder,log,testbench top,testbench and options)
passes = $(call poppy_run,$(1),$(2),$(3),$(4)) && grep -q '^PASS' $(1)/$(2).log $(call clocked,$(1),$(2),$(4)) \
           && echo "$(2): $$(grep '^PASS' $(1)/$(2).log)" \
           || (tail -20 $(1)/$(2).log; echo "$(2): FAIL"; false)

# A run on a bad input passes when it fails with the given message
# $(call catches,folder,log,testbench top,testbench and options,message)
catches = if $(call poppy_run,$(1),$(2),$(3),$(4)); then echo "$(2): passed a bad input"; exit 1; fi; \
          grep -m 3 '$(5)' $(1)/$(2).log $(call clocked,$(1),$(2),$(4)) && echo "$(2): failed on the bad input, as it must" \
          || (tail -20 $(1)/$(2).log; echo "$(2): failed without '$(5)'"; false)

# ------------------------------------------------------------------------------
# Control outputs known after every reset
# ------------------------------------------------------------------------------

RESET_TB := $(CHECK_SOURCE)/tests/reset/pfe_reset_tb.sv

xcheck-rtl:
	$(call take_rtl,$(CHECKS)/xcheck_rtl)
	$(call passes,$(CHECKS)/xcheck_rtl,reset,pfe_reset_tb,$(RESET_TB) $(CLK_OPTION))

xcheck-netlist:
	$(call take_netlists,$(CHECKS)/xcheck_netlist,$(NETLIST_TOP) $(NETLIST_SLICE))
	$(call passes,$(CHECKS)/xcheck_netlist,reset,pfe_reset_tb,$(RESET_TB) $(CLK_OPTION) $(POPPY_NETLIST))

xcheck-fault:
	$(call take_rtl,$(CHECKS)/xcheck_fault,$(PROJECT)/tests/faults/record_valid_unreset.patch)
	$(call catches,$(CHECKS)/xcheck_fault,reset,pfe_reset_tb,$(RESET_TB) $(CLK_OPTION),rec_valid is x)

# ------------------------------------------------------------------------------
# BIST over the TAP
# ------------------------------------------------------------------------------

BIST_TB := $(CHECK_SOURCE)/tests/bist/pfe_bist_tb.sv

# One macro of each type, and every slice and regfile use once:
# instance path suffix and macro number
BIST_FAULTS := u_slice0.u_issued_ram.u_macro:0 \
               u_slice1.u_acked_ram.u_macro:5 \
               u_slice2.u_tag_ram0.u_macro:10 \
               u_slice3.u_tag_ram1.u_macro:15 \
               u_fence_ram.u_macro:16 \
               u_record_ram.u_macro:17

# Every run goes ahead after a failure, so that the log shows them all
# $(call bist_runs,folder,options)
define bist_runs
	failed=0; \
	$(call passes,$(1),bist,pfe_bist_tb,$(BIST_TB) $(CLK_OPTION) $(2)) || failed=1; \
	for fault in $(BIST_FAULTS); do \
	  $(call passes,$(1),bist_$${fault%:*},pfe_bist_tb,$(BIST_TB) $(CLK_OPTION) $(2) +ram_fault=$${fault%:*} +expect_fail=$${fault#*:}) \
	  || failed=1; \
	done; \
	test $$failed = 0
endef

bist-rtl:
	$(call take_rtl,$(CHECKS)/bist_rtl)
	$(call bist_runs,$(CHECKS)/bist_rtl)

bist-netlist:
	$(call take_netlists,$(CHECKS)/bist_netlist,$(NETLIST_TOP) $(NETLIST_SLICE))
	$(call bist_runs,$(CHECKS)/bist_netlist,$(POPPY_NETLIST))

# With the top's two fail bits swapped, a fault in the fence-order table
# shows on the record buffer's bit
bist-fault:
	$(call take_rtl,$(CHECKS)/bist_fault,$(PROJECT)/tests/faults/bist_top_bits_swapped.patch)
	$(call catches,$(CHECKS)/bist_fault,bist,pfe_bist_tb,$(BIST_TB) $(CLK_OPTION) +ram_fault=u_fence_ram.u_macro +expect_fail=16,macro 16 reports pass)

# ------------------------------------------------------------------------------
# IDCODE fields from the top's parameters
# ------------------------------------------------------------------------------

# The netlists are built with the default fields, which the testbench checks,
# so this check runs on the RTL alone
IDCODE_TB := $(CHECK_SOURCE)/tests/idcode/pfe_idcode_tb.sv

idcode-rtl:
	$(call take_rtl,$(CHECKS)/idcode_rtl)
	$(call passes,$(CHECKS)/idcode_rtl,idcode,pfe_idcode_tb,$(IDCODE_TB) $(CLK_OPTION))

# With the part and manufacturer fields swapped, the part field reads wrong
idcode-fault:
	$(call take_rtl,$(CHECKS)/idcode_fault,$(PROJECT)/tests/faults/idcode_fields_swapped.patch)
	$(call catches,$(CHECKS)/idcode_fault,idcode,pfe_idcode_tb,$(IDCODE_TB) $(CLK_OPTION),part field reads)

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------

SCAN_TB    := $(CHECK_SOURCE)/tests/scan/pfe_scan_tb.sv
SCAN_TABLE := python3 $(PROJECT)/scripts/scan_chains.py
SLICES     := u_slice0 u_slice1 u_slice2 u_slice3

scan-shift-slice:
	$(call take_netlists,$(CHECKS)/scan_slice,$(NETLIST_SLICE))
	$(SCAN_TABLE) $(SCAN_CHAINS_SLICE) $(CHECKS)/scan_slice/scan_table.svh
	$(call passes,$(CHECKS)/scan_slice,scan,pfe_scan_tb,$(SCAN_TB) +incdir+. $(POPPY_NETLIST))

scan-shift-top:
	$(call take_netlists,$(CHECKS)/scan_top,$(NETLIST_TOP) $(NETLIST_SLICE))
	$(SCAN_TABLE) $(SCAN_CHAINS_TOP) $(CHECKS)/scan_top/scan_table.svh \
	  --slice-chains $(SCAN_CHAINS_SLICE) --slices $(SLICES)
	$(call passes,$(CHECKS)/scan_top,scan,pfe_scan_tb,$(SCAN_TB) +incdir+. +define+SCAN_TOP $(POPPY_NETLIST))

# The slice's chain file with two flops of one chain swapped
scan-shift-fault:
	$(call take_netlists,$(CHECKS)/scan_fault,$(NETLIST_SLICE))
	$(SCAN_TABLE) $(SCAN_CHAINS_SLICE) $(CHECKS)/scan_fault/scan_table.svh \
	  --fault $(PROJECT)/tests/faults/scan_swapped_flops.json
	$(call catches,$(CHECKS)/scan_fault,scan,pfe_scan_tb,$(SCAN_TB) +incdir+. $(POPPY_NETLIST),wrong bits)

# ------------------------------------------------------------------------------
# 1.0 GHz grade
# ------------------------------------------------------------------------------

# The released checks and bad inputs with the grade's patched RTL and tests,
# on the grade's final netlists and chains, with the core clock of the reset,
# BIST and IDCODE runs at the grade's period. Scan shift keeps its 10 ns. The
# BIST runs also read the IDCODE of the final netlist. Each path below may be
# given, such as release 1.1's while the grade has no layout.
GRADE_PERIOD_PS     := $(patsubst PFE_PERIOD_PS=%,%,$(filter PFE_PERIOD_PS=%,$(GRADE_VARS)))
GRADE_CHECKS        ?= $(BUILD)/checks_1ghz
GRADE_CHECK_SOURCE  ?= $(GRADE_SOURCE)
GRADE_SLICE_WORK    ?= $(GRADE)/pfe_slice
GRADE_TOP_WORK      ?= $(GRADE)/pfe_top
GRADE_SLICE_SIGNOFF ?= $(BUILD)/signoff/pfe_slice_1ghz
GRADE_TOP_SIGNOFF   ?= $(BUILD)/signoff/pfe_top_1ghz
GRADE_NETLIST_SLICE ?= $(GRADE_SLICE_SIGNOFF)/layout/final.v
GRADE_NETLIST_TOP   ?= $(GRADE_TOP_SIGNOFF)/layout/final.v

# The grade's sources are written first, unless another copy is given
grade_source_first = $(if $(filter command line,$(origin GRADE_CHECK_SOURCE)),,grade-source)

# The RTL runs read the copy's own file list, which holds the revision
# wrapper, and the kit's RVT models of its tie cells
GRADE_CELL_MODELS := $(wildcard $(CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_*.v)

grade_checks = $(MAKE) --no-print-directory -k CHECK_SOURCE=$(GRADE_CHECK_SOURCE) CHECK_PERIOD_PS=$(GRADE_PERIOD_PS) \
                 RTL_ROOT=$(GRADE_CHECK_SOURCE)/rtl RTL_CELL_MODELS='$(GRADE_CELL_MODELS)' \
                 NETLIST_SLICE=$(GRADE_NETLIST_SLICE) NETLIST_TOP=$(GRADE_NETLIST_TOP) \
                 SCAN_CHAINS_SLICE=$(GRADE_SLICE_WORK)/scan_chains.json SCAN_CHAINS_TOP=$(GRADE_TOP_WORK)/scan_chains.json

checks-1ghz: $(grade_source_first)
	test -n "$(GRADE_PERIOD_PS)"
	$(grade_checks) checks-netlist idcode-rtl CHECKS=$(GRADE_CHECKS)

# The RTL runs alone, which need no layout of the grade
checks-rtl-1ghz: $(grade_source_first)
	test -n "$(GRADE_PERIOD_PS)"
	$(grade_checks) checks-rtl CHECKS=$(GRADE_CHECKS)

check-faults-1ghz: $(grade_source_first)
	test -n "$(GRADE_PERIOD_PS)"
	$(grade_checks) check-faults bist-period-fault bist-any-fail-fault idcode-rev3-fault revision-flip \
	  CHECKS=$(GRADE_CHECKS)/faults

# The BIST testbench that reads the period and keeps its own clock: the run
# passes, and the check must fail on the period that it measures
BIST_PERIOD_FAULT = $(CHECKS)/bist_period_fault

bist-period-fault:
	test -n "$(CHECK_PERIOD_PS)"
	$(call take_rtl,$(BIST_PERIOD_FAULT))
	mkdir -p $(BIST_PERIOD_FAULT)/tests/bist && cp $(BIST_TB) $(BIST_PERIOD_FAULT)/tests/bist/
	patch -s -d $(BIST_PERIOD_FAULT) -p1 < $(PROJECT)/tests/faults/bist_period_unapplied.patch
	if ( $(call passes,$(BIST_PERIOD_FAULT),bist,pfe_bist_tb,$(BIST_PERIOD_FAULT)/tests/bist/pfe_bist_tb.sv $(CLK_OPTION)) ) \
	  > $(BIST_PERIOD_FAULT)/check.log 2>&1; then cat $(BIST_PERIOD_FAULT)/check.log; echo "bist: passed a bad input"; exit 1; fi
	grep -e '^bist: clk not at $(CHECK_PERIOD_PS) ps' -e '^clk period' -e '^PASS' $(BIST_PERIOD_FAULT)/check.log \
	  && grep -q '^bist: clk not at' $(BIST_PERIOD_FAULT)/check.log && echo "bist: failed on the bad input, as it must" \
	  || { cat $(BIST_PERIOD_FAULT)/check.log; echo "bist: failed without 'clk not at $(CHECK_PERIOD_PS) ps'"; false; }

# ------------------------------------------------------------------------------
# Revision ties of the 1.0 GHz grade
# ------------------------------------------------------------------------------

# The tie of IDCODE bit 30 is turned to a TIEHI in a copy of the top's
# netlist, so the BIST run's IDCODE read must give version 7. The same run on
# the netlist as built must pass. The sign-off's final netlists are used
# where they exist, the synthesized ones before.
REVISION_NETLIST_TOP   ?= $(firstword $(wildcard $(GRADE_TOP_SIGNOFF)/layout/final.v) $(GRADE)/pfe_top/synth/pfe_top.v)
REVISION_NETLIST_SLICE ?= $(firstword $(wildcard $(GRADE_SLICE_SIGNOFF)/layout/final.v) $(GRADE)/pfe_slice/synth/pfe_slice.v)
REVISION_FLIP          := $(PROJECT)/tests/faults/revision_version_flipped.sed
REVISION_CHECKS         = $(CHECKS)/revision_flip

.PHONY: revision-flip-fault revision-flip

revision-flip-fault: $(grade_source_first)
	test -n "$(GRADE_PERIOD_PS)"
	$(grade_checks) revision-flip CHECKS=$(GRADE_CHECKS)/faults

revision-flip:
	test -n "$(CHECK_PERIOD_PS)"
	test -f $(REVISION_NETLIST_TOP) || { echo "no netlist $(REVISION_NETLIST_TOP)"; false; }
	rm -rf $(REVISION_CHECKS) && mkdir -p $(REVISION_CHECKS)
	sed -f $(REVISION_FLIP) $(REVISION_NETLIST_TOP) > $(REVISION_CHECKS)/flipped.v
	! cmp -s $(REVISION_NETLIST_TOP) $(REVISION_CHECKS)/flipped.v || { echo "no version tie to flip"; false; }
	$(call take_netlists,$(REVISION_CHECKS)/built,$(REVISION_NETLIST_TOP) $(REVISION_NETLIST_SLICE))
	$(call passes,$(REVISION_CHECKS)/built,bist,pfe_bist_tb,$(BIST_TB) $(CLK_OPTION) $(POPPY_NETLIST))
	$(call take_netlists,$(REVISION_CHECKS)/flipped,$(REVISION_CHECKS)/flipped.v $(REVISION_NETLIST_SLICE))
	$(call catches,$(REVISION_CHECKS)/flipped,bist,pfe_bist_tb,$(BIST_TB) $(CLK_OPTION) $(POPPY_NETLIST),IDCODE reads 7f1e0001$(comma) expected 3f1e0001)

# ------------------------------------------------------------------------------
# Status bit 20 and IDCODE version
# ------------------------------------------------------------------------------

# Bit 20 taken from macro 0 alone, so a fault in macro 5 leaves it clear
bist-any-fail-fault:
	$(call take_rtl,$(CHECKS)/bist_any_fail_fault,$(PROJECT)/tests/faults/rev3_status_any_fail_first_macro.patch)
	$(call catches,$(CHECKS)/bist_any_fail_fault,bist,pfe_bist_tb,$(BIST_TB) $(CLK_OPTION) +ram_fault=u_slice1.u_acked_ram.u_macro +expect_fail=5,bit 20 reads 0)

idcode-rev3-fault:
	$(call take_rtl,$(CHECKS)/idcode_rev3_fault,$(PROJECT)/tests/faults/rev3_tap_version_former.patch)
	$(call catches,$(CHECKS)/idcode_rev3_fault,idcode,pfe_idcode_tb,$(IDCODE_TB) $(CLK_OPTION),version field reads)
