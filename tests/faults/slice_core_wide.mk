# ------------------------------------------------------------------------------
# slice_core_wide.mk
# Slice core drawn 30 um wider than the floorplan's
# ------------------------------------------------------------------------------

# With the routed slice's cells, utilization falls to about 41%, under the
# window around 52%.

export CORE_AREA = 1.08 1.08 175.422 55.08
