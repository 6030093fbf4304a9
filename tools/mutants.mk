# ------------------------------------------------------------------------------
# mutants.mk
# Equivalence proofs of surviving mutants
# ------------------------------------------------------------------------------

# Included by the project's Makefile after tools/tools.mk, whose PROJECT,
# BUILD, GATESYN, EQCHECK and SLOW_LIBS it uses. The mutants' patches and
# their description are in tests/mutants, and each proof's job file is
# tools/mutant_*.yaml.

MUTANTS       := $(PROJECT)/tests/mutants
MUTANT_SOURCE ?= $(PROJECT)

.PHONY: mutant-proofs mutant-proofs-faults mutant-proof-quiet-timer mutant-fault-quiet-timer

mutant-proofs:        mutant-proof-quiet-timer
mutant-proofs-faults: mutant-fault-quiet-timer

# ------------------------------------------------------------------------------
# Proof steps
# ------------------------------------------------------------------------------

# The equivalence checker refuses paths through links and inputs in its own
# folder, so each proof runs in the real build folder with its inputs one
# folder below
MUTANT_WORK = $(shell mkdir -p $(BUILD)/mutants && cd $(BUILD)/mutants && pwd -P)

# The reference is the original RTL as read, in word-level cells. The
# candidate is the patched copy cut into generic gates at the first bit-level
# stage of synthesis, before any optimisation of the gates (the suffix
# .gates.v selects that form).
# $(call mutant_inputs,folder,top,files,patch)
define mutant_inputs
	rm -rf $(1) && mkdir -p $(1)/in $(1)/out $(1)/source
	cd $(MUTANT_SOURCE) && cp --parents $(3) $(1)/source
	patch --batch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(1)/source -i $(4)
	$(GATESYN) ref --top $(2) -o $(1)/in/gold.v --findings $(1)/out/gold.findings \
	  $(addprefix $(MUTANT_SOURCE)/,$(3)) > $(1)/out/gold.log 2>&1 || (tail -5 $(1)/out/gold.log; false)
	$(GATESYN) -e "read_liberty $(SLOW_LIBS)" "read_rtl -top $(2) $(addprefix $(1)/source/,$(3))" \
	  "link_design $(2)" "synthesize -dump blast=$(1)/in/gate.gates.v -stop_after blast" \
	  > $(1)/out/gate.log 2>&1 || (tail -5 $(1)/out/gate.log; false)
endef

# Only exit status 0 is a proof; 2, no answer within the budget, fails too
# $(call mutant_prove,folder,job)
define mutant_prove
	cp $(2) $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml > out/run.log 2>&1 || (tail -5 out/run.log; false)
	grep Verdict $(1)/out/run.log
endef

# A bad input must end not equivalent (exit status 1)
# $(call mutant_refute,folder,job)
define mutant_refute
	cp $(2) $(1)/job.yaml
	cd $(1) && { $(EQCHECK) --config job.yaml > out/run.log 2>&1; test $$? -eq 1; } \
	  || { tail -5 out/run.log; echo "$(notdir $(1)): the bad input was not refuted"; false; }
	grep Verdict $(1)/out/run.log
endef

# ------------------------------------------------------------------------------
# Quiet timer
# ------------------------------------------------------------------------------

# link_open is the timer's only output, so equal link_open from reset leaves
# the slice and the engine unchanged
QUIET_TIMER_FILES := rtl/slice/pfe_slice_quiet_timer.sv

mutant-proof-quiet-timer:
	$(call mutant_inputs,$(MUTANT_WORK)/quiet_timer_counting,pfe_slice_quiet_timer,$(QUIET_TIMER_FILES),$(MUTANTS)/quiet_timer_counting.patch)
	$(call mutant_prove,$(MUTANT_WORK)/quiet_timer_counting,$(PROJECT)/tools/mutant_quiet_timer.yaml)

mutant-fault-quiet-timer:
	$(call mutant_inputs,$(MUTANT_WORK)/quiet_timer_condition,pfe_slice_quiet_timer,$(QUIET_TIMER_FILES),$(MUTANTS)/quiet_timer_condition.patch)
	$(call mutant_refute,$(MUTANT_WORK)/quiet_timer_condition,$(PROJECT)/tools/mutant_quiet_timer.yaml)
