# ------------------------------------------------------------------------------
# abstract_tracks.tcl
# Routing tracks that the engine abstract leaves free
# ------------------------------------------------------------------------------

# Run in openroad with the TRACKS_* variables that the Makefile sets. The
# abstract is placed as a macro in a floorplan of its own, as a chip reads it.
# The regions, the tracks and the slices' M6 bands come from the routed
# layouts.

source [file join [file dirname [info script]] abstract_shapes.tcl]

# ------------------------------------------------------------------------------
# Abstract in a floorplan
# ------------------------------------------------------------------------------

read_lef $::env(TRACKS_TECH_LEF)
read_lef $::env(TRACKS_LEF)
set tech   [ord::get_db_tech]
set dbu    [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster pfe_top]
if {$master eq "NULL"} {
  error "no LEF macro pfe_top in $::env(TRACKS_LEF)"
}

set chip  [odb::dbChip_create [ord::get_db] $tech]
set block [odb::dbBlock_create $chip chip]
set outline [odb::new_Rect]
$outline init 0 0 [$master getWidth] [$master getHeight]
$block setDieArea $outline
set engine [odb::dbInst_create $block $master u_engine]
$engine setOrigin 0 0
$engine setPlacementStatus FIRM

set obstructions [dict create]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  dict lappend obstructions [$layer getName] \
    [placed [$engine getOrient] {*}[$engine getOrigin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
foreach name [dict keys $obstructions] {
  puts [format "abstract: %-6s %6d obstructions" $name [llength [dict get $obstructions $name]]]
}

# ------------------------------------------------------------------------------
# Routed layouts
# ------------------------------------------------------------------------------

set top   [layout_block $::env(TRACKS_TOP_LEFS) $::env(TRACKS_TOP_DEF)]
set slice [layout_block $::env(TRACKS_SLICE_LEFS) $::env(TRACKS_SLICE_DEF)]
set die   [$top getDieArea]
if {[$die dx] != [$master getWidth] || [$die dy] != [$master getHeight]} {
  error "the abstract's outline differs from the routed top's"
}

# The top's own wires, without the slices' shapes
set own [layout_shapes $top {M6 M7} [dict create [$slice getName] {}]]

# Slices, and the spine and channels between them
set slices {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq [$slice getName]} {
    lappend slices $inst
  }
}
if {[llength $slices] != 4} {
  error "[llength $slices] slice instances found, 4 expected"
}
set slices [lsort -command {apply {{a b} {
  set ya [[$a getBBox] yMin]
  set yb [[$b getBBox] yMin]
  expr {$ya != $yb ? $ya - $yb : [[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $slices]
lassign [lmap inst $slices {$inst getBBox}] south_west south_east north_west north_east

set regions {}
foreach inst $slices {
  set box [$inst getBBox]
  lappend regions [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend regions spine [list [$die xMin] [$south_west yMax] [$die xMax] [$north_west yMin]]
lappend regions "channel, south" [list [$south_west xMax] [$south_west yMin] [$south_east xMin] [$south_west yMax]]
lappend regions "channel, north" [list [$north_west xMax] [$north_west yMin] [$north_east xMin] [$north_west yMax]]
lappend regions "south strip" [list [$die xMin] [$die yMin] [$die xMax] [$south_west yMin]]

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

# Track centres of a layer, across its preferred direction
proc track_lines {layer} {
  global top
  set grid [$top findTrackGrid [[[$top getDb] getTech] findLayer [$layer getName]]]
  if {$grid eq "NULL"} {
    error "no track grid on [$layer getName]"
  }
  set lines [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  return [lsort -integer -unique $lines]
}

# Intervals along each track that boxes block, as a dict from track index
# to intervals {low high}. A box blocks a track whose centre line passes
# within reach of it, over its length and margin beyond each end.
proc blocked_intervals {layer lines boxes reach margin} {
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set first    [lindex $lines 0]
  set pitch    [expr {[lindex $lines 1] - $first}]
  set blocked  [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$vertical} {
      lassign [list $x0 $x1 $y0 $y1] across_low across_high along_low along_high
    } else {
      lassign [list $y0 $y1 $x0 $x1] across_low across_high along_low along_high
    }
    set low  [expr {max(0, int(ceil(double($across_low - $reach - $first) / $pitch)))}]
    set high [expr {min([llength $lines] - 1, int(floor(double($across_high + $reach - $first) / $pitch)))}]
    for {set index $low} {$index <= $high} {incr index} {
      set line [lindex $lines $index]
      if {$line > $across_low - $reach && $line < $across_high + $reach} {
        dict lappend blocked $index [list [expr {$along_low - $margin}] [expr {$along_high + $margin}]]
      }
    }
  }
  return $blocked
}

# Length of a span that intervals cover
proc covered_length {intervals low high} {
  set length 0
  set reached $low
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval start end
    set start [expr {max($start, $reached)}]
    set end   [expr {min($end, $high)}]
    if {$end > $start} {
      incr length [expr {$end - $start}]
      set reached $end
    }
  }
  return $length
}

# Tracks of a layer within a region: how many, how many are free over the
# region's whole length, the free share of their length, and how many the
# taken intervals touch. Free pieces at the ends of straps and wires are
# counted in the share only, since most are too short to route through.
proc region_tracks {layer lines blocked region taken} {
  lassign $region x0 y0 x1 y1
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  lassign [expr {$vertical ? [list $x0 $x1 $y0 $y1] : [list $y0 $y1 $x0 $x1]}] across_low across_high along_low along_high
  set half  [expr {[$layer getWidth] / 2}]
  set count 0
  set whole 0
  set free  0
  set used  0
  foreach line $lines index [lsearch -all $lines *] {
    if {$line - $half < $across_low || $line + $half > $across_high} {
      continue
    }
    incr count
    set intervals [expr {[dict exists $blocked $index] ? [dict get $blocked $index] : {}}]
    set length [covered_length $intervals $along_low $along_high]
    if {$length == 0} {
      incr whole
    }
    incr free [expr {$along_high - $along_low - $length}]
    if {[dict exists $taken $index] && [covered_length [dict get $taken $index] $along_low $along_high] > 0} {
      incr used
    }
  }
  return [list $count $whole [expr {100.0 * $free / ($count * ($along_high - $along_low))}] $used]
}

# ------------------------------------------------------------------------------
# M7 over each region
# ------------------------------------------------------------------------------

# An obstruction blocks a minimum-width wire that would come closer than the
# minimum spacing. A signal wire of the top takes the tracks that it overlaps.
set m7       [$tech findLayer M7]
set m7_lines [track_lines $m7]
set m7_half  [expr {[$m7 getWidth] / 2}]
set m7_block [blocked_intervals $m7 $m7_lines [dict get $obstructions M7] \
                [expr {[$m7 getSpacing] + $m7_half}] [$m7 getSpacing]]
set m7_taken [blocked_intervals $m7 $m7_lines [dict get $own signal M7] $m7_half 0]

set m7_rows {}
foreach {name region} $regions {
  lappend m7_rows [list $name {*}[region_tracks $m7 $m7_lines $m7_block $region $m7_taken]]
}

# ------------------------------------------------------------------------------
# M6 bands over the slices
# ------------------------------------------------------------------------------

# The bands are the slice layout's routing obstructions, placed with each
# slice. A band track is one whose wire lies wholly in a band.
set m6       [$tech findLayer M6]
set m6_lines [track_lines $m6]
set m6_half  [expr {[$m6 getWidth] / 2}]
set m6_taken [blocked_intervals $m6 $m6_lines [dict get $own shapes M6] $m6_half 0]
set bands    {}
foreach obstruction [$slice getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set m6_rows {}
foreach inst $slices {
  set count  0
  set used   0
  set length 0
  set taken  0
  foreach band $bands {
    lassign [placed [$inst getOrient] {*}[$inst getOrigin] $band] x0 y0 x1 y1
    foreach line $m6_lines index [lsearch -all $m6_lines *] {
      if {$line - $m6_half < $y0 || $line + $m6_half > $y1} {
        continue
      }
      incr count
      incr length [expr {$x1 - $x0}]
      if {[dict exists $m6_taken $index]} {
        set covered [covered_length [dict get $m6_taken $index] $x0 $x1]
        if {$covered > 0} {
          incr used
          incr taken $covered
        }
      }
    }
  }
  if {!$count} {
    error "no M6 band track over [$inst getName]"
  }
  lappend m6_rows [list [$inst getName] $count $used [expr {100.0 * $used / $count}] [expr {100.0 * $taken / $length}]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set out [open $::env(TRACKS_OUT) w]
puts $out ".. Written by flow/abstract_tracks.tcl from [file tail $::env(TRACKS_LEF)] and the routed layouts"
puts $out ""
puts $out "M7 tracks"
puts $out ""
set rule "==============  ======  ===========  ===========  ==============="
puts $out $rule
puts $out "Region          Tracks  Free, whole  Free length  Top signal use"
puts $out $rule
foreach row $m7_rows {
  puts $out [format "%-14s  %6d  %11d  %10.1f%%  %15d" {*}$row]
}
puts $out $rule
puts $out ""
puts $out "M6 band tracks"
puts $out ""
set rule "========  ===========  ==========  ===============  ==============="
puts $out $rule
puts $out "Slice     Band tracks  Top's use   Share of tracks  Share of length"
puts $out $rule
foreach row $m6_rows {
  puts $out [format "%-8s  %11d  %10d  %14.1f%%  %14.1f%%" {*}$row]
}
puts $out $rule
close $out

set report [open $::env(TRACKS_OUT)]
puts [read $report]
close $report
