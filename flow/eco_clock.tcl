# Clock edits of the ECO stage
#
# Procedures that flow/eco.tcl calls on the routed database, ahead of the repair:
#   - the delay chains that the tree builder put ahead of the OCC and gate-enable registers
#     of each port clock are taken out, so that those registers are clocked near their gates;
#   - the divider register moves onto the root net of the core clock, beside the AXI clock
#     gate that its output enables;
#   - the AXI tree gets a delay chain after its clock mux, so that its registers are clocked
#     with the core registers (they exchange data every AXI cycle);
#   - the scan clock gets a delay chain ahead of each domain's clock mux, so that in shift
#     every domain's registers are clocked together;
#   - clock nets whose sinks see too slow a slew get repeaters.
# Latencies are measured with the timer on the loaded parasitics; with both corners loaded,
# the latest arrival of a pin is the slow corner's.

# Output pin of a net, or "" if a port drives it
proc ::spg_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The timer's pin of a database pin
proc ::spg_sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin [string map {\\ {}} $name]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco: the timer has no pin $name"
  }
  return $pin
}

# The one instance whose name matches a pattern
proc ::spg_find_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

# Register and macro clock pins reached from a net through buffers
proc ::spg_tree_sinks {net} {
  set sinks {}
  set todo [list $net]
  set seen [dict create]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        continue
      }
      if {[$master isBlock] || [$master isSequential]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[string match BUF* [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# Latest arrival in ps of a clock's rising edge at a pin, counted from the clock's edge
proc ::spg_arrival {pin_name clock_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco: pin $pin_name not found"
  }
  set best ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock mark]} {
      continue
    }
    if {$clock ne $clock_name || $mark ne "^"} {
      continue
    }
    set latency [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
    if {$best eq "" || $latency > $best} {
      set best $latency
    }
  }
  $paths finish
  if {$best eq ""} {
    error "eco: no $clock_name edge reaches $pin_name"
  }
  return $best
}

# Earliest and latest of the corners' latest arrivals of a clock's rising edge at a pin, in ps
proc ::spg_arrival_range {pin_name clock_name} {
  set pin [sta::find_pin $pin_name]
  set values {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock] && $clock eq $clock_name} {
      lappend values [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
    }
  }
  $paths finish
  if {![llength $values]} {
    error "eco: no $clock_name edge reaches $pin_name"
  }
  set values [lsort -real $values]
  return [list [lindex $values 0] [lindex $values end]]
}

# Mean arrival in ps of a clock over a list of pins
proc ::spg_mean_arrival {pins clock_name} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [::spg_arrival $pin $clock_name]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Take out the delay chains ahead of the port clocks' own registers
# The tree builder balanced the OCC and gate-enable registers, which run on the free port
# clock, against the domain's registers behind the OCC, with chains of delaybuf_* cells.
# Those registers drive only the gates at the roots, and each other, so they are better
# clocked early. Each chain's input net takes over the loads of its output net.
proc ::spg_remove_delay_chains {} {
  set block [ord::get_db_block]
  set chains 0
  set removed 0
  foreach port {core_clk tx_clk rx_clk} {
    set first [$block findInst delaybuf_0_$port]
    if {$first eq "NULL"} {
      puts "eco: no delay chain on $port"
      continue
    }
    set input_net [[$first findITerm A] getNet]
    set chain {}
    set inst $first
    while {$inst ne "" && [string match delaybuf_*_$port [$inst getName]]} {
      lappend chain $inst
      set output_net [[$inst findITerm Y] getNet]
      set next ""
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal] && [string match delaybuf_*_$port [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
        }
      }
      set inst $next
    }
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input_net
    }
    foreach inst $chain {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    incr chains
    incr removed [llength $chain]
    puts "eco: $port: [llength $chain] delay cells taken out, [llength $loads] loads now on [$input_net getName]"
  }
  return $removed
}

# Move the divider register onto the core clock's root net, beside the AXI clock gate
# The gate is clocked at the root of the core tree, and its enable comes from the divider
# through one NOR gate. With the divider on a leaf, the enable path lost the tree's whole
# insertion. The divider and the NOR move beside the gate; the wire buffers between the
# NOR and the gate's enable are taken out, and the repair buffers the new wires again.
proc ::spg_divider_on_root {} {
  set block [ord::get_db_block]
  set gate [::spg_find_inst u_clock_reset.u_axi_gate.u_cell]
  set divider [::spg_find_inst {u_clock_reset.divider_q$*}]
  set root [[$gate findITerm CLK] getNet]
  set enable [$gate findITerm ENA]

  # Walk back from the enable through buffers to the gate that makes it
  set net [$enable getNet]
  set buffers {}
  while {1} {
    set driver [::spg_driver_iterm $net]
    if {$driver eq ""} {
      error "eco: the AXI gate's enable has no driving cell"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  set logic $inst
  puts "eco: AXI gate enable made by [$logic getName] ([[$logic getMaster] getName]) through [llength $buffers] buffers"

  # The enable's cell drives the gate directly
  if {[llength $buffers]} {
    set enable_net [$enable getNet]
    $enable disconnect
    $enable connect $net
    foreach inst $buffers {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach other $nets {
        if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
          odb::dbNet_destroy $other
        }
      }
    }
  }

  # The divider's clock pin onto the root net
  set clock [$divider findITerm CLK]
  set leaf [$clock getNet]
  $clock disconnect
  $clock connect $root
  puts "eco: [$divider getName]/CLK moved from [$leaf getName] to [$root getName]"

  # Both cells beside the gate, in the rows just below it
  set box [$gate getBBox]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set x [expr {[$box xMax] + 2000}]
  set y [expr {[$box yMin] - 2 * $row_height}]
  foreach inst [list $divider $logic] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "eco: %s moved to %.3f %.3f" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    set x [expr {$x + [[$inst getMaster] getWidth] + 1000}]
  }
  return [list [$divider getName] [$logic getName]]
}

# Put a chain of buffers between a net and some of its loads
# The buffers stand evenly from the net's driver towards the loads' centre.
proc ::spg_delay_chain {net_name load_names count prefix} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set driver [::spg_driver_iterm $net]
  if {$driver ne ""} {
    lassign [lrange [$driver getAvgXY] 1 2] x0 y0
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x1 0.0
  set y1 0.0
  set load_iterms {}
  foreach name $load_names {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "eco: load pin $name not found"
    }
    lappend load_iterms $iterm
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set x1 [expr {$x1 + $x}]
    set y1 [expr {$y1 + $y}]
  }
  set x1 [expr {$x1 / [llength $load_iterms]}]
  set y1 [expr {$y1 / [llength $load_iterms]}]
  for {set k 1} {$k <= $count} {incr k} {
    set x [expr {($x0 + ($x1 - $x0) * $k / ($count + 1.0)) / 1000.0}]
    set y [expr {($y0 + ($y1 - $y0) * $k / ($count + 1.0)) / 1000.0}]
    set pins {}
    foreach iterm $load_iterms {
      lappend pins [::spg_sta_pin $iterm]
    }
    insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -buffer_cell BUFx12_ASAP7_75t_L \
      -location [list $x $y] -buffer_name ${prefix}_$k -net_name ${prefix}_net_$k
  }
  puts "eco: $count buffers of $prefix put ahead of [llength $load_names] loads of $net_name"
}

# Stage delay of one BUFx12 driving the next beside it at the slow corner, in ps
# Taken from the tree builder's own delay chain of the core clock in run route-7 (24.5 ps).
set ::spg_chain_stage_ps 24.5

# Domains: clock mux, the clock that its registers see in the functional mode
set ::spg_domains {
  core u_clock_reset.u_core_occ.u_mux.u_cell core_clk
  axi  u_clock_reset.u_axi_mux.u_cell        axi_clk
  tx   u_clock_reset.u_tx_occ.u_mux.u_cell   tx_clk
  rx   u_clock_reset.u_rx_mux.u_cell         rx_clk
}

# Latencies of the domain trees: mean sink arrival in the functional mode, the tree's own
# part behind its mux, and the estimated mean arrival of scan_clk in shift
proc ::spg_domain_latencies {} {
  set block [ord::get_db_block]
  # Bring the timer up to date with the edits so far
  sta::worst_slack_cmd max
  set result [dict create]
  foreach {domain mux clock} $::spg_domains {
    set y_net [[[$block findInst $mux] findITerm Y] getNet]
    set sinks [::spg_tree_sinks $y_net]
    set mean [::spg_mean_arrival $sinks $clock]
    set at_y [::spg_arrival $mux/Y $clock]
    set at_a [::spg_arrival $mux/A1 $clock]
    set at_scan [::spg_arrival $mux/B1 scan_clk]
    # In shift the mux passes scan_clk on B1, with about the delay of A1 to Y.
    set shift [expr {$at_scan + ($at_y - $at_a) + ($mean - $at_y)}]
    dict set result $domain [dict create sinks [llength $sinks] mean $mean tree [expr {$mean - $at_y}] shift $shift \
      y_net [$y_net getName]]
    puts [format "eco: %-4s %5d sinks, mean %6.1f ps in func (tree %6.1f behind the mux), about %6.1f ps in shift" \
      $domain [llength $sinks] $mean [expr {$mean - $at_y}] $shift]
  }
  return $result
}

# Balance the AXI tree against the core tree, then every domain's shift clock
proc ::spg_balance_trees {} {
  set block [ord::get_db_block]
  set latency [::spg_domain_latencies]

  # AXI registers with the core registers, by a chain after the AXI mux
  set gap [expr {[dict get $latency core mean] - [dict get $latency axi mean]}]
  set count [expr {int(round($gap / $::spg_chain_stage_ps))}]
  if {$count > 0} {
    set y_net [$block findNet [dict get $latency axi y_net]]
    set loads {}
    foreach iterm [$y_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    ::spg_delay_chain [$y_net getName] $loads $count axi_balance
  }
  puts [format "eco: AXI tree %.1f ps ahead of the core tree, %d chain buffers" $gap $count]
  set latency [::spg_domain_latencies]

  # Each domain's scan_clk input to the latest domain's shift arrival
  set latest 0.0
  foreach {domain mux clock} $::spg_domains {
    set latest [expr {max($latest, [dict get $latency $domain shift])}]
  }
  foreach {domain mux clock} $::spg_domains {
    set gap [expr {$latest - [dict get $latency $domain shift]}]
    set count [expr {int(round($gap / $::spg_chain_stage_ps))}]
    puts [format "eco: %s shift clock %.1f ps ahead of the latest, %d chain buffers" $domain $gap $count]
    if {$count > 0} {
      set b1 [[$block findInst $mux] findITerm B1]
      ::spg_delay_chain [[$b1 getNet] getName] [list $mux/B1] $count ${domain}_scan_balance
    }
  }
  ::spg_domain_latencies
}

# A buffer for the sinks of a clock net that see too slow a slew
# The slow leaves span up to 70 um and are bound by their wire: a stronger driver changes
# their sinks' slew by a few percent. Each gets a second buffer at the centre of its slow
# sinks, which drives them alone.
proc ::spg_split_slow_clock_nets {limit_ps} {
  set block [ord::get_db_block]
  set by_net [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit_ps} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend by_net [[$iterm getNet] getName] $pin
    }
  }
  set count 0
  dict for {net_name pins} $by_net {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set x [expr {$x / [llength $pins] / 1000.0}]
    set y [expr {$y / [llength $pins] / 1000.0}]
    incr count
    insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -buffer_cell BUFx12_ASAP7_75t_L \
      -location [list $x $y] -buffer_name clock_split_$count -net_name clock_split_net_$count
    puts [format "eco: %d slow sinks of %s on a buffer of their own at %.1f %.1f" [llength $pins] $net_name $x $y]
  }
  return $count
}

# Count the register clock pins over a slew at the slow corner
proc ::spg_clock_slew_report {limit_ps} {
  set over 0
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    if {$slew > $limit_ps} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "eco: %d register clock pins over %.0f ps of slew at the slow corner, worst %.1f at %s" \
    $over $limit_ps $worst $worst_pin]
  return $over
}
