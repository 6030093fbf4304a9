# ------------------------------------------------------------------------------
# Makefile
# Engine build, checks and sign-off
# ------------------------------------------------------------------------------

SIGNOFF_JOBS ?= 4

include tools/tools.mk
-include murphi/model.mk

.PHONY: ci function-slice function-top bench slice top views signoff

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The function checks and the slice's placement run side by side
ci:
	$(MAKE) -j 3 function-slice function-top ci-layout

function-slice:
	signoff run signoff/pfe_slice.toml --only lock,design,bench,mutants \
	  -j $(SIGNOFF_JOBS) --out build/ci/pfe_slice.function

function-top:
	signoff run signoff/pfe_top.toml --only lock,design,bench,mutants \
	  -j $(SIGNOFF_JOBS) --out build/ci/pfe_top.function

bench:
	signoff run signoff/pfe_top.toml --only lock,design,bench \
	  -j $(SIGNOFF_JOBS) --out build/ci/pfe_top.bench
