# ------------------------------------------------------------------------------
# abstract.tcl
# Slice abstract with the M6 bands shown free
# ------------------------------------------------------------------------------

# Run from the slice's build folder with PFE_DB set. Layers in use are blocked
# whole, but for the M6 bands, which are left free for the top's wires. The
# bands are the slice's M6 obstructions.

set views views
file mkdir $views

read_db $::env(PFE_DB)

write_abstract_lef -bloat_occupied_layers $views/pfe_slice.bloated.lef

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set bands [lsort -integer -index 0 $bands]

# M6 blockage rectangles between and around the bands
set blocked {}
set low [$die yMin]
foreach band $bands {
  lassign $band band_low band_high
  if {$band_low > $low} {
    lappend blocked [list $low $band_low]
  }
  set low [expr {max($low, $band_high)}]
}
if {$low < [$die yMax]} {
  lappend blocked [list $low [$die yMax]]
}

set rectangles ""
foreach pair $blocked {
  lassign $pair low high
  append rectangles [format "    RECT %.3f %.3f %.3f %.3f ;\n" \
    [expr {[$die xMin] / double($dbu)}] [expr {$low / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {$high / double($dbu)}]]
}

# Replace the whole-layer M6 rectangle of the obstructions
set in  [open $views/pfe_slice.bloated.lef]
set out [open $views/pfe_slice.lef w]
set section  ""
set replaced 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set section [expr {$layer eq "M6" ? "m6" : "obs"}]
    if {$section eq "m6"} {
      puts $out $line
      puts -nonewline $out $rectangles
      incr replaced
      continue
    }
  } elseif {$section eq "m6" && [regexp {^\s*RECT} $line]} {
    continue
  } elseif {[regexp {^\s*END\s*$} $line]} {
    set section ""
  }
  puts $out $line
}
close $in
close $out
file delete $views/pfe_slice.bloated.lef

if {$replaced != 1} {
  utl::error FLW 961 "views: the abstract has $replaced M6 obstructions, one expected"
}
