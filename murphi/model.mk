# ------------------------------------------------------------------------------
# model.mk
# Murphi models of the protocol and retire pipeline
# ------------------------------------------------------------------------------

# The models run outside CI. Each must finish within MODEL_TIMEOUT seconds,
# and one that does not finish fails like one that finds an error.

MODEL_SOURCE  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= $(if $(BUILD),$(BUILD),build)/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
MODEL_LIBS    := -lpthread

MODEL_NAMES   := pfe_messages pfe_retire
MODEL_FAULTS  := $(foreach n,1 2 3 4 5,pfe_messages_fault$(n)) \
                 $(foreach n,1 2 3,pfe_retire_fault$(n))

MODEL_LOGS        := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)
MODEL_FAULT_LOGS  := $(MODEL_FAULTS:%=$(MODEL_BUILD)/%.log)
MODEL_BINARIES    := $(MODEL_NAMES:%=$(MODEL_BUILD)/%) $(MODEL_FAULTS:%=$(MODEL_BUILD)/%)

.PHONY: model model-fail model-tool

model: $(MODEL_LOGS)

# Every broken variant must give a counterexample
model-fail: $(MODEL_FAULT_LOGS)

model-tool:
	@command -v $(RUMUR) > /dev/null || \
	  { echo "$(RUMUR) not found: install the Debian package rumur"; exit 1; }

# ------------------------------------------------------------------------------
# Checkers
# ------------------------------------------------------------------------------

# A variant differs from its model only in the FAULT constant
$(MODEL_BUILD)/pfe_messages_fault%.m: $(MODEL_SOURCE)/pfe_messages.m
	@mkdir -p $(@D)
	sed 's/^\(  FAULT  *: \)0;/\1$*;/' $< > $@
	grep -q '^  FAULT  *: $*;' $@

$(MODEL_BUILD)/pfe_retire_fault%.m: $(MODEL_SOURCE)/pfe_retire.m
	@mkdir -p $(@D)
	sed 's/^\(  FAULT  *: \)0;/\1$*;/' $< > $@
	grep -q '^  FAULT  *: $*;' $@

$(MODEL_NAMES:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-tool
	@mkdir -p $(@D)
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_FAULTS:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tool
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_BINARIES): %: %.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< $(MODEL_LIBS)

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

$(MODEL_LOGS): %.log: %
	@echo "model $(notdir $<)"
	@timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1; status=$$?; \
	 if [ $$status -eq 124 ]; then \
	   echo "$(notdir $<): did not finish in $(MODEL_TIMEOUT) s"; exit 1; \
	 fi; \
	 if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.part; then \
	   grep -A 40 -E 'error trace for|violated|not hit' $@.part | head -n 60; \
	   echo "$(notdir $<): error found, see $@.part"; exit 1; \
	 fi
	@mv $@.part $@
	@grep -A 2 '^State Space Explored' $@ | tail -n 1

$(MODEL_FAULT_LOGS): %.log: %
	@echo "model $(notdir $<), expecting a counterexample"
	@timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1; status=$$?; \
	 if [ $$status -eq 0 ] || [ $$status -eq 124 ] || \
	    ! grep -q -E 'error trace for|violated' $@.part; then \
	   echo "$(notdir $<): no counterexample, see $@.part"; exit 1; \
	 fi
	@mv $@.part $@
	@grep -m 1 -A 2 -E 'error trace for|violated' $@ | \
	  grep -v -e '^$$' -e 'error trace for' | head -n 1
