# ------------------------------------------------------------------------------
# common.mk
# Kit, corner and cell settings of both levels
# ------------------------------------------------------------------------------

export PLATFORM    = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR    := $(PROJECT_DIR)/flow

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# LVT first: it gives the flops, the clock buffers, the taps and the fill
export ASAP7_USE_VT = LVT RVT SLVT

# DFFHQx4 has no scan twin; the rest is the kit's list for routability and
# the scan and gate cells that only the scan swap and the RTL place
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Setup at SS, hold at FF; the macros have one typical view for both
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The kit's memories and hardened blocks have no layout of their own here
export GDS_ALLOW_EMPTY = fake.*
