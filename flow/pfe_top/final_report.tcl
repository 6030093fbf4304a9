# ------------------------------------------------------------------------------
# final_report.tcl
# Supply layer resistances before the final report
# ------------------------------------------------------------------------------

# M8 and M9 carry only the grid. Their sheet values are the extraction
# rules', per micron in the kit's units.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
