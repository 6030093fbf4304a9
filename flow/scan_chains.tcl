# ------------------------------------------------------------------------------
# scan_chains.tcl
# Chain definitions traced from a layout, with checks
# ------------------------------------------------------------------------------

# Run from the level's build folder with PFE_DB, PFE_SCAN_END_LOCKUP and
# PFE_CHAINS_FILE set. Each chain is traced from its scan_in port through
# buffers, scan flops and lockup latches to a scan_out port, and written as
# JSON: the flops from scan_in to scan_out, for each whether it passes on the
# complement of what it took at SI ("inverting", since the scan flops have
# only QN) and whether its SI reaches the output inverted
# ("inverted_to_output"), and the lockup latches. A scan_in port that leads
# into a hardened block is checked from port to block pin and back, and
# written under "through".
#
# Fails on a broken chain, a scan flop on no chain, chains more than 2% apart,
# a chain that ends on a synchronizer's first stage, a missing lockup or a
# scan enable that does not reach its port.

read_db $::env(PFE_DB)

set block [ord::get_db_block]
set end_lockup [expr {[info exists ::env(PFE_SCAN_END_LOCKUP)] && $::env(PFE_SCAN_END_LOCKUP)}]
set sync_first {*_sync.stage1*}
set faults {}

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match INV* $master] || [string match CKINV* $master]} {
    return inverter
  }
  if {[string match BUF* $master] || [string match HB* $master]} {
    return buffer
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Chain pins reached from a net through buffers and inverters, each as
# {kind object parity}: SI of a scan flop, D of a lockup, a scan_out port or
# a scan_in pin of a hardened block
proc chain_loads {net parity} {
  set found {}
  set open [list [list $net $parity]]
  while {[llength $open]} {
    set open [lassign $open item]
    lassign $item net parity
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list block $iterm $parity]
        }
      } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
        lappend found [list lockup $inst $parity]
      } else {
        set kind [repeater_kind $inst]
        if {$kind ne ""} {
          lappend open [list [output_net $inst] [expr {$kind eq "inverter" ? !$parity : $parity}]]
        }
      }
    }
  }
  return $found
}

# Port that clocks a pin, through the clock tree and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[repeater_kind $driver] ne ""} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Port that drives a pin through buffers and pairs of inverters
proc driving_port {iterm} {
  set net [$iterm getNet]
  set parity 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {$parity ? "" : [$bterm getName]}]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [repeater_kind $driver] eq ""} {
      return ""
    }
    if {[repeater_kind $driver] eq "inverter"} {
      set parity [expr {!$parity}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Names as the netlist spells them, without the database's escapes
proc json_string {text} {
  return "\"[string map {\\ {} \" \\\"} $text]\""
}

# Chains of the level and chains through blocks, by their scan_in port
set chains  {}
set through {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> number]} {
    continue
  }
  set loads [chain_loads [$bterm getNet] 0]
  if {[llength $loads] == 1 && [lindex $loads 0 0] eq "block"} {
    lappend through $number
  } else {
    lappend chains $number
  }
}
set chains  [lsort -integer $chains]
set through [lsort -integer $through]

# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

set traced [dict create]
set lengths {}
set json_chains {}
foreach chain $chains {
  set in_name  "scan_in\[$chain\]"
  set out_name "scan_out\[$chain\]"
  set in [$block findBTerm $in_name]

  set elements {}
  set flops 0
  set parity 0
  set net [$in getNet]
  set ended ""
  for {set step 0} {$step < 100000} {incr step} {
    set loads [chain_loads $net $parity]
    if {[llength $loads] != 1} {
      lappend faults "chain $chain: [llength $loads] chain pins after element $step, one expected"
      break
    }
    lassign [lindex $loads 0] kind object parity
    if {$kind eq "port"} {
      set ended [$object getName]
      break
    }
    if {$kind eq "block"} {
      lappend faults "chain $chain: reaches the block pin [[$object getInst] getName]/[[$object getMTerm] getName]"
      break
    }
    if {[dict exists $traced [$object getName]]} {
      lappend faults "chain $chain: [$object getName] reached twice"
      break
    }
    dict set traced [$object getName] $chain
    set clock [clock_source [$object findITerm CLK]]
    if {$kind eq "flop"} {
      lappend elements [list flop [$object getName] $parity $clock]
      incr flops
      set parity [expr {!$parity}]
      set net [[$object findITerm QN] getNet]
    } else {
      lappend elements [list lockup [$object getName] $parity $clock]
      set net [[$object findITerm Q] getNet]
    }
  }
  if {$ended ne $out_name} {
    lappend faults "chain $chain: ends at '$ended', not at $out_name"
  }
  lappend lengths $flops

  # Lockups: at each change of clock, and at the end where asked
  set previous ""
  set last_flop ""
  foreach element $elements {
    lassign $element kind name at clock
    if {$kind eq "flop"} {
      if {$previous ne "" && [lindex $previous 0] eq "flop" && [lindex $previous 3] ne $clock} {
        lappend faults "chain $chain: no lockup between [lindex $previous 1] ([lindex $previous 3]) and $name ($clock)"
      }
      set last_flop $name
    }
    if {$kind eq "lockup" && $previous ne "" && [lindex $previous 3] ne $clock} {
      lappend faults "chain $chain: lockup $name is clocked by $clock, not by [lindex $previous 3]"
    }
    set previous $element
  }
  if {$end_lockup && [lindex $elements end 0] ne "lockup"} {
    lappend faults "chain $chain: no lockup at its end"
  }
  if {[string match $sync_first $last_flop]} {
    lappend faults "chain $chain: ends on the synchronizer stage $last_flop"
  }

  # The chain as JSON: parities at each SI, and at the output
  set names {}
  set inverting {}
  set to_output {}
  set lockups {}
  set flop_parities {}
  foreach element $elements {
    lassign $element kind name at
    if {$kind eq "flop"} {
      lappend names [json_string $name]
      lappend flop_parities $at
    } else {
      lappend lockups [json_string $name]
    }
  }
  foreach at $flop_parities next [concat [lrange $flop_parities 1 end] [list $parity]] {
    lappend inverting [expr {$at ^ $next ? "true" : "false"}]
    lappend to_output [expr {$at ^ $parity ? "true" : "false"}]
  }
  set lockup [expr {[llength $lockups] ? [lindex $lockups end] : "null"}]
  lappend json_chains [join [list \
    "    \{" \
    "      \"name\": \"chain$chain\"," \
    "      \"scan_in\": [json_string $in_name]," \
    "      \"scan_out\": [json_string $out_name]," \
    "      \"lockup\": $lockup," \
    "      \"lockups\": \[[join $lockups {, }]\]," \
    "      \"flops\": \[\n        [join $names ",\n        "]\n      \]," \
    "      \"inverting\": \[[join $inverting {, }]\]," \
    "      \"inverted_to_output\": \[[join $to_output {, }]\]" \
    "    \}"] "\n"]
}

# ------------------------------------------------------------------------------
# Chains through hardened blocks
# ------------------------------------------------------------------------------

set json_through {}
foreach chain $through {
  set in_name  "scan_in\[$chain\]"
  set out_name "scan_out\[$chain\]"
  set loads [chain_loads [[$block findBTerm $in_name] getNet] 0]
  lassign [lindex $loads 0] kind object
  if {[llength $loads] != 1 || $kind ne "block"} {
    lappend faults "$in_name reaches no single block pin"
    continue
  }
  set inst    [$object getInst]
  set pin     [[$object getMTerm] getName]
  set out_pin [string map {scan_in scan_out} $pin]
  set back    [chain_loads [[$inst findITerm $out_pin] getNet] 0]
  lassign [lindex $back 0] kind object
  if {[llength $back] != 1 || $kind ne "port" || [$object getName] ne $out_name} {
    lappend faults "[$inst getName]/$out_pin does not reach $out_name alone"
    continue
  }
  lappend json_through "    {\"scan_in\": [json_string $in_name], \"instance\": [json_string [$inst getName]], \"pin\": [json_string $pin], \"scan_out\": [json_string $out_name]}"
}

# ------------------------------------------------------------------------------
# Coverage, balance and scan enable
# ------------------------------------------------------------------------------

set missing 0
set enable_faults 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }

  # Spare flops stay off the chains, with their scan pins tied low
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {![dict exists $traced [$inst getName]]} {
    incr missing
    if {$missing <= 10} {
      lappend faults "scan flop [$inst getName] is on no chain"
    }
  }
  if {[driving_port [$inst findITerm SE]] ne "scan_en"} {
    incr enable_faults
    if {$enable_faults <= 10} {
      lappend faults "scan flop [$inst getName]: SE is not driven from scan_en"
    }
  }
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
set spread   [expr {$shortest ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
if {$spread > 2.0} {
  lappend faults "chains from $shortest to $longest flops, [format %.2f $spread]% apart"
}

# ------------------------------------------------------------------------------
# Hand-off file and verdict
# ------------------------------------------------------------------------------

set out [open $::env(PFE_CHAINS_FILE) w]
puts $out "\{"
puts $out "  \"design\": [json_string [$block getName]],"
puts $out "  \"chains\": \["
puts $out [join $json_chains ",\n"]
puts $out "  \],"
puts $out "  \"through\": \["
puts $out [join $json_through ",\n"]
puts $out "  \]"
puts $out "\}"
close $out

foreach fault $faults {
  puts "FAULT: $fault"
}
if {[llength $faults]} {
  utl::error FLW 981 "scan_chains: [llength $faults] faults, chains written to $::env(PFE_CHAINS_FILE)"
}
utl::info FLW 982 "scan_chains: [llength $chains] chains of $shortest to $longest flops ([format %.2f $spread]% apart), written to $::env(PFE_CHAINS_FILE)"
