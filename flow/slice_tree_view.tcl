# ------------------------------------------------------------------------------
# slice_tree_view.tcl
# Slice view for the top's clock tree builder
# ------------------------------------------------------------------------------

# Run from the slice's build folder, one session per corner, with PFE_CORNER,
# PFE_DB, PFE_SPEF, PFE_PROJECT, PFE_KIT, PFE_LIBS, PFE_VIEW (the corner's
# timing view) and PFE_TREE_VIEW (the copy to write) set.
#
# The tree builder clocks a block's pin early by the block's max clock tree
# path at zero input slew, which is the latest register's late arrival. The
# engine's levels are balanced by their mean register arrival instead
# (Specification, section 7.4), so the copy shifts the max clock tree path of
# clk until the mean of its first rise and fall entries is that mean. Every
# other line of the view is kept, so the flow times the copy as it times the
# view.

set corner $::env(PFE_CORNER)

foreach lib $::env(PFE_LIBS) {
  read_liberty $lib
}
read_db $::env(PFE_DB)
read_sdc $::env(PFE_PROJECT)/constraints/pfe_slice.views.sdc
source $::env(PFE_KIT)/setRC.tcl
read_spef $::env(PFE_SPEF)
set_propagated_clock [all_clocks]

# Register arrivals of clk
set midway {}
set latest 0.0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] is_macro]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
    continue
  }
  lappend midway [expr {($early + $late) / 2.0}]
  set latest [expr {max($latest, $late)}]
}
if {[llength $midway] < 1000} {
  error "slice_tree_view: only [llength $midway] registers of clk have an arrival"
}
set mean [expr {[tcl::mathop::+ {*}$midway] / double([llength $midway])}]

# Tables of the max clock tree path of clk: line numbers and first entries
set stream [open $::env(PFE_VIEW)]
set lines  [split [read $stream] \n]
close $stream

set pin    ""
set type   ""
set tables {}
set index  0
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> name]} {
    set type $name
  } elseif {$pin eq "clk" && $type eq "max_clock_tree_path" && [regexp {^\s*values\("([^",]+)} $line -> first]} {
    dict set tables $index $first
  }
  incr index
}
if {[dict size $tables] != 2} {
  error "slice_tree_view: [dict size $tables] tables of the max clock tree path of clk found, 2 expected"
}
set offset [expr {[tcl::mathop::+ {*}[dict values $tables]] / 2.0 - $mean}]

# The same tables, less the offset
dict for {index first} $tables {
  regexp {^(\s*values\(")([^"]+)("\);.*)$} [lindex $lines $index] -> head values tail
  set shifted {}
  foreach value [split $values ,] {
    lappend shifted [format "%.2f" [expr {$value - $offset}]]
  }
  lset lines $index "$head[join $shifted ,]$tail"
}
set output $lines

set stream [open $::env(PFE_TREE_VIEW) w]
puts -nonewline $stream [join $output \n]
close $stream

utl::info FLW 997 [format "slice_tree_view: %s registers %d, mean %.1f ps, latest %.1f ps, max clock tree path less %.1f ps" \
  $corner [llength $midway] $mean $latest $offset]
