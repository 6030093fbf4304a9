# ------------------------------------------------------------------------------
# scan_swap.tcl
# Swap plain flops for scan flops after the floorplan
# ------------------------------------------------------------------------------

# Every DFFHQN becomes the SDFH of the same drive and Vt, which has the same D,
# CLK and QN pins. Flops with an asynchronous reset have no scan twin and stay.
# Until the chains are stitched, SE joins scan_en, so that its buffer tree and
# hold repair see the real load, and SI joins the flop's own QN, a chain of one
# whose wire is as short as the stitched one will be.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_swap: no net scan_en"
}

# Instances under these patterns keep their plain flops (PFE_SCAN_EXCLUDE)
set excluded {}
if {[info exists ::env(PFE_SCAN_EXCLUDE)]} {
  set excluded $::env(PFE_SCAN_EXCLUDE)
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }

  # The masters differ in pin count, so the flop is made anew under its own name
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  set data   [[$inst findITerm D] getNet]
  set clock  [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]

  # An unread register has no QN net yet
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "scan_loop_$swapped"]
  }
  [$inst findITerm D]   connect $data
  [$inst findITerm CLK] connect $clock
  [$inst findITerm QN]  connect $output
  [$inst findITerm SE]  connect $scan_enable
  [$inst findITerm SI]  connect $output
  incr swapped
}

utl::info FLW 903 "scan_swap: $swapped flops swapped to SDFH, $kept kept plain by PFE_SCAN_EXCLUDE"
