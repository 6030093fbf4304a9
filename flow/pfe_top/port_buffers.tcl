# ------------------------------------------------------------------------------
# port_buffers.tcl
# A buffer behind every input port that meets logic
# ------------------------------------------------------------------------------

# Port buffering in placement leaves some inputs bare (rec_ready, whose loads
# are an inverter and an AND gate), and sign-off wants a buffer at each port
# that switches. Clock ports and those held by case analysis are left out.
set block   [ord::get_db_block]
set skipped {clk ring_clk tck test_mode scan_en}
set added   0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $name in $skipped} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match BUF* [$master getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_R -buffer_name port_buffer -net_name port_net
    incr added
  }
}
utl::info FLW 951 "port_buffers: $added input ports given a buffer"

detailed_placement
