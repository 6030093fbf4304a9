# ------------------------------------------------------------------------------
# rev3_fix.tcl
# Metal-only fix: pin moves and routes of the changed nets
# ------------------------------------------------------------------------------

# Run with PFE_DB (the routed base), PFE_EDITS (pin moves: instance, pin, old
# net, new net), PFE_UNROUTED_DEF, PFE_ROUTED_DEF, PFE_REPORTS, PFE_MAX_LAYER
# and the flow's lowest routing layer in MIN_ROUTING_LAYER. No cell is added,
# removed or moved. Every net that the fix does not touch is turned into a
# special net with its wires as special shapes, so that the router sees them
# as fixed and routes only the changed nets, below PFE_MAX_LAYER. The routed
# changed nets are spliced into the base's DEF afterwards.

read_db $::env(PFE_DB)

set block [ord::get_db_block]

# Database names escape the brackets of bus bits and register names
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\] $ \\$} $name] [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL" && $object ne ""} {
      return $object
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Pin moves
# ------------------------------------------------------------------------------

set changed [dict create]
set created {}
set kept_insts {}
set kept_nets {}
set moves 0
set stream [open $::env(PFE_EDITS)]
while {[gets $stream line] >= 0} {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} {
    continue
  }
  lassign $line inst_name pin old_name new_name
  set inst [find_object Inst $inst_name]
  if {$inst eq ""} {
    utl::error FLW 1101 "rev3_fix: no instance $inst_name"
  }
  # Spares, revision ties and their nets are dont_touch in the base
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept_insts $inst
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    utl::error FLW 1102 "rev3_fix: $inst_name has no pin $pin"
  }
  set now [$iterm getNet]
  set now_name [expr {$now eq "NULL" || $now eq "" ? "-" : [$now getName]}]
  if {[string map {\\ ""} $now_name] ne $old_name} {
    utl::error FLW 1103 "rev3_fix: $inst_name/$pin is on $now_name, the edit list says $old_name"
  }
  if {$now_name ne "-"} {
    dict set changed [$now getName] $now
    if {[$now isDoNotTouch]} {
      $now setDoNotTouch 0
      lappend kept_nets $now
    }
    $iterm disconnect
  }
  if {$new_name ne "-"} {
    set net [find_object Net $new_name]
    if {$net eq ""} {
      set net [odb::dbNet_create $block $new_name]
      $net setSigType SIGNAL
      lappend created $new_name
    }
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend kept_nets $net
    }
    $iterm connect $net
    dict set changed [$net getName] $net
  }
  incr moves
}
close $stream
foreach object [concat $kept_insts $kept_nets] {
  $object setDoNotTouch 1
}
puts "rev3_fix: $moves pins moved, [dict size $changed] nets changed, [llength $created] of them new"

foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
write_def $::env(PFE_UNROUTED_DEF)

# ------------------------------------------------------------------------------
# Every other net held
# ------------------------------------------------------------------------------

set held 0
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$shape getVia]
        }
        set via_box [$via getBBox]
        odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$via_box xMin]}] \
          [expr {[$shape yMin] - [$via_box yMin]}] NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "rev3_fix: $held nets held as special wires"

# ------------------------------------------------------------------------------
# Changed nets routed
# ------------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(PFE_MAX_LAYER)
global_route -verbose
detailed_route -output_drc $::env(PFE_REPORTS)/rev3_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(PFE_MAX_LAYER)

set unrouted {}
foreach net [dict values $changed] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] in {"" NULL}} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  utl::error FLW 1104 "rev3_fix: nets left unrouted: $unrouted"
}

set stream [open $::env(PFE_REPORTS)/rev3_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $stream $name
}
close $stream
write_def $::env(PFE_ROUTED_DEF)
puts "rev3_fix: [dict size $changed] nets routed"
