# Scan chain stitching

set block [ord::get_db_block]
set max_length 600
set domains {core axi tx rx}
set domain_roots {
  core {(^|[./])u_core_occ[./]u_mux[./]}
  axi  {(^|[./])u_axi_mux[./]}
  tx   {(^|[./])u_tx_occ[./]u_mux[./]}
  rx   {(^|[./])u_rx_mux[./]}
}

proc scan_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  return NULL
}

# Follow a clock net up through buffers, inverters and clock gates. Returns
# the domain (or a reason it has none), the inversion count and the gates.
proc scan_clock_domain { net roots } {
  set inversions 0
  set gates {}
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net eq "NULL" } {
      return [list "unconnected clock" $inversions $gates]
    }
    set driver [scan_net_driver $net]
    if { $driver eq "NULL" } {
      return [list "undriven clock net [$net getName]" $inversions $gates]
    }
    if { [string match *dbBTerm* $driver] } {
      return [list "port [$driver getName]" $inversions $gates]
    }
    set inst [$driver getInst]
    set name [$inst getName]
    dict for {domain pattern} $roots {
      if { [regexp $pattern $name] } {
        return [list $domain $inversions $gates]
      }
    }
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^(INV|CKINV)} $master] } {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif { [string match ICG* $master] } {
      lappend gates $inst
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list "cell $name ($master)" $inversions $gates]
    }
  }
  return [list "clock path deeper than 64 cells" $inversions $gates]
}

# Remove a net left without loads, with the tie cell or buffer chain that drove it
proc scan_remove_dangling { net } {
  while { $net ne "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        return
      }
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    set next NULL
    if { $driver ne "NULL" } {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] } {
        set next [[$inst findITerm A] getNet]
      } elseif { ![string match TIE* $master] } {
        return
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_pin_location { bterm } {
  foreach pin [$bterm getBPins] {
    if { [$pin getPlacementStatus] ne "NONE" } {
      set box [$pin getBBox]
      return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  return {}
}

proc scan_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
if { [llength $flops] == 0 } {
  error "scan_stitch: no scan flops; run scan_replace.tcl first"
}

# Place the cells first if this stage skipped global placement
set unplaced 0
foreach inst $flops {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  puts "scan_stitch: $unplaced scan flops unplaced, running global placement for their order"
  if { [llength [info procs place_density_with_lb_addon]] > 0 } {
    set density [place_density_with_lb_addon]
  } else {
    set density 0.6
  }
  global_placement -skip_io -density $density
}

# Sort the flops by clock domain
set members [dict create]
foreach domain $domains {
  dict set members $domain {}
}
set orphans {}
set test_gates [dict create]
set clock_nets [dict create]
foreach inst $flops {
  set clock_net [[$inst findITerm CLK] getNet]
  if { ![dict exists $clock_nets $clock_net] } {
    dict set clock_nets $clock_net [scan_clock_domain $clock_net $domain_roots]
  }
  lassign [dict get $clock_nets $clock_net] domain inversions gates
  if { ![dict exists $members $domain] } {
    lappend orphans "[$inst getName]: $domain"
  } elseif { $inversions % 2 != 0 } {
    lappend orphans "[$inst getName]: inverted $domain clock"
  } else {
    dict lappend members $domain $inst
    foreach gate $gates {
      dict set test_gates [$gate getName] $gate
    }
  }
}
if { [llength $orphans] > 0 } {
  foreach item [lrange $orphans 0 19] {
    puts "scan_stitch: no domain for $item"
  }
  error "scan_stitch: [llength $orphans] scan flops have no scan clock domain"
}

# Find the test ports
set scan_enable [$block findBTerm scan_en]
if { $scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL" } {
  error "scan_stitch: port scan_en missing or unconnected"
}
set scan_enable_net [$scan_enable getNet]
set ports 0
while { [$block findBTerm "scan_in\[$ports\]"] ne "NULL" } {
  incr ports
}
for { set index 0 } { $index < $ports } { incr index } {
  if { [$block findBTerm "scan_out\[$index\]"] eq "NULL" } {
    error "scan_stitch: scan_in has $ports bits but scan_out\[$index\] is missing"
  }
}

# Give each domain its chains: the fewest that keep to max_length, then
# the spare ports to the domain with the longest chains
set chain_counts [dict create]
set needed 0
foreach domain $domains {
  set count [llength [dict get $members $domain]]
  set chains [expr { ($count + $max_length - 1) / $max_length }]
  dict set chain_counts $domain $chains
  incr needed $chains
  puts [format "scan_stitch: %-4s %6d flops, at least %d chains" $domain $count $chains]
}
if { $needed > $ports } {
  error "scan_stitch: $needed chains are needed, but the top declares $ports scan ports (SCAN_CHAINS)"
}
for { set spare [expr { $ports - $needed }] } { $spare > 0 } { incr spare -1 } {
  set longest ""
  set longest_length 0
  foreach domain $domains {
    set count [llength [dict get $members $domain]]
    set chains [dict get $chain_counts $domain]
    if { $count > $chains } {
      set length [expr { ($count + $chains - 1) / $chains }]
      if { $length > $longest_length } {
        set longest $domain
        set longest_length $length
      }
    }
  }
  if { $longest eq "" } {
    break
  }
  dict incr chain_counts $longest
}

# Order each domain in a snake of horizontal strips and cut it into
# balanced chains. A strip height of sqrt(3 A / n) balances the run along
# the strips against the zigzag across them.
set chain_list {}
foreach domain $domains {
  set insts [dict get $members $domain]
  set count [llength $insts]
  if { $count == 0 } {
    continue
  }
  set points {}
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach inst $insts {
    lassign [scan_center $inst] x y
    lappend points [list $inst $x $y]
    set x_min [expr { min($x_min, $x) }]
    set x_max [expr { max($x_max, $x) }]
    set y_min [expr { min($y_min, $y) }]
    set y_max [expr { max($y_max, $y) }]
  }
  set area [expr { max(1.0, double($x_max - $x_min)) * max(1.0, double($y_max - $y_min)) }]
  set strip [expr { max(1.0, sqrt(3.0 * $area / $count)) }]
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set row [expr { int(($y - $y_min) / $strip) }]
    if { $row % 2 == 0 } {
      set along $x
    } else {
      set along [expr { -$x }]
    }
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }

  set chains [dict get $chain_counts $domain]
  set start 0
  for { set part 0 } { $part < $chains } { incr part } {
    set length [expr { $count / $chains + ($part < $count % $chains ? 1 : 0) }]
    lappend chain_list $domain [lrange $ordered $start [expr { $start + $length - 1 }]]
    incr start $length
  }
}

# Connect the test enable of the clock gates inside the domains
set gates_rewired 0
dict for {name gate} $test_gates {
  set test_pin [$gate findITerm SE]
  set old_net [$test_pin getNet]
  if { $old_net eq $scan_enable_net } {
    continue
  }
  if { $old_net ne "NULL" } {
    set driver [scan_net_driver $old_net]
    if { $driver eq "NULL" || [string match *dbBTerm* $driver]
         || ![string match TIE* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    $test_pin disconnect
    scan_remove_dangling $old_net
  }
  $test_pin connect $scan_enable_net
  incr gates_rewired
}

# Stitch the chains
set dbu [$block getDefUnits]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# Scan chains of [$block getName], written by scan_stitch.tcl"
puts $report "# Each chain shifts from scan_in to scan_out through QN, so it inverts when its length is odd."
set index 0
foreach {domain chain} $chain_list {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  # Turn the chain to face its ports once they are placed
  set in_location [scan_pin_location $scan_in]
  set out_location [scan_pin_location $scan_out]
  if { $in_location ne {} && $out_location ne {} } {
    set head [scan_center [lindex $chain 0]]
    set tail [scan_center [lindex $chain end]]
    if { [scan_distance $in_location $tail] + [scan_distance $out_location $head]
         < [scan_distance $in_location $head] + [scan_distance $out_location $tail] } {
      set chain [lreverse $chain]
    }
  }

  # Join the scan input port, after its port buffer if it has one
  set previous [$scan_in getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  set loads [$previous getITerms]
  if { [llength $loads] == 1 } {
    set buffer [[lindex $loads 0] getInst]
    if { [string match BUF* [[$buffer getMaster] getName]] && [[$buffer findITerm Y] getNet] ne "NULL" } {
      set previous [[$buffer findITerm Y] getNet]
    }
  }

  # Link each flop to the one before
  set wire 0
  set last_point {}
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable_net
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
      $output connect $previous
    }
    set point [scan_center $inst]
    if { $last_point ne {} } {
      incr wire [scan_distance $last_point $point]
    }
    set last_point $point
  }

  # Drive the scan output port from the last flop, through its port
  # buffer where one stands in place of the tie
  set old_net [$scan_out getNet]
  set driver NULL
  if { $old_net ne "NULL" } {
    set driver [scan_net_driver $old_net]
  }
  if { $driver ne "NULL" && ![string match *dbBTerm* $driver]
       && [string match BUF* [[[$driver getInst] getMaster] getName]]
       && [llength [$old_net getITerms]] == 1 } {
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    scan_remove_dangling $tie_net
    $buffer_input connect $previous
  } elseif { $old_net ne $previous } {
    if { $old_net ne "NULL" } {
      $scan_out disconnect
      scan_remove_dangling $old_net
    }
    $scan_out connect $previous
  }

  set length [llength $chain]
  puts $report "chain $index domain $domain length $length scan_in scan_in\[$index\] scan_out scan_out\[$index\]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  puts [format "scan_stitch: chain %2d %-4s %4d flops, %7.0f um between flops" \
    $index $domain $length [expr { double($wire) / $dbu }]]
  incr index
}
close $report

# Report ports left without a chain
for { } { $index < $ports } { incr index } {
  puts "scan_stitch: scan_in\[$index\] and scan_out\[$index\] carry no chain"
}

puts "scan_stitch: [expr { [llength $chain_list] / 2 }] chains of [llength $flops] flops on $ports ports,\
  $gates_rewired clock gates given scan_en, list in $::env(RESULTS_DIR)/scan_chains.txt"
