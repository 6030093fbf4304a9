# ------------------------------------------------------------------------------
# hold_cells.tcl
# Delay cells freed for hold repair
# ------------------------------------------------------------------------------

# The kit's delay cells fall under the platform's bar on every weak (xp)
# cell. Hold repair then pads short paths with chains of small buffers, a
# cell for every few ps. The cells that PFE_HOLD_CELLS names are freed before
# each repair, so that one delay cell takes the place of a chain.
if {[info exists ::env(PFE_HOLD_CELLS)] && $::env(PFE_HOLD_CELLS) ne ""} {
  set cells [get_lib_cells $::env(PFE_HOLD_CELLS)]
  if {![llength $cells]} {
    utl::error FLW 998 "hold_cells: no cell matches $::env(PFE_HOLD_CELLS)"
  }
  unset_dont_use $cells
  utl::info FLW 999 "hold_cells: [llength $cells] delay cells freed for repair"
}
