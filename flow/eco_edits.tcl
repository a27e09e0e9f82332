# Edits of the second ECO repair, on the extraction of the routed design
#
# Procedures that flow/eco_post.tcl calls on the routed database of the first ECO route:
#   - the registers that drive phy_tx_phase take the stronger scan flop of the kit and their
#     clock from the net above their leaf of the tx tree;
#   - each scan_out port gets a buffer of its own at the port;
#   - clock leaves whose registers see too slow a slew are split into clusters, each with a
#     copy of the leaf's buffer driven from the same net as the leaf's buffer;
#   - macro inputs that still miss hold get a buffer of their own.
# Each procedure reports what it changed. Procedures of flow/eco_clock.tcl are used here.

# Sequential cell reached backwards from a net through buffers and inverters
# Returns {iterm inversions}, or {} if a port or another kind of cell comes first.
proc ::spg_register_behind {net} {
  set inversions 0
  while {1} {
    set driver [::spg_driver_iterm $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} {
      return [list $driver $inversions]
    }
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Registers that drive the phy_tx_phase ports: stronger cells, earlier clocks
# Synthesis merged the eight lanes' equal phase registers into lane 3's, so each of six
# registers drives eight ports across the south edge, and in run eco-7 missed the output
# bound by 64 ps with its clock at 399 ps on a leaf of the tx tree. Each takes the strongest
# scan flop of the kit (same function and pins) and the clock net above its leaf, which the
# leaf buffers see about 50 ps earlier. Returns the names of the registers changed.
proc ::spg_phase_registers_early {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    if {![string match phy_tx_phase* [$bterm getName]]} {
      continue
    }
    set found [::spg_register_behind [$bterm getNet]]
    if {![llength $found]} {
      error "eco: no register behind [$bterm getName]"
    }
    set inst [[lindex $found 0] getInst]
    dict lappend registers [$inst getName] [$bterm getName]
  }
  set changed {}
  dict for {name ports} $registers {
    set inst [$block findInst $name]
    set old [[$inst getMaster] getName]
    if {![string match SDFH* $old]} {
      error "eco: $name is a $old, not a scan flop of the SDFH kind"
    }
    if {$old ne $master_name} {
      $inst swapMaster $master
    }
    set clock [$inst findITerm CLK]
    set leaf [$clock getNet]
    set leaf_driver [::spg_driver_iterm $leaf]
    if {$leaf_driver eq "" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
      error "eco: the clock of $name has no leaf buffer"
    }
    set parent [[[$leaf_driver getInst] findITerm A] getNet]
    $clock disconnect
    $clock connect $parent
    lappend changed $name
    puts "eco: $name ($old to $master_name, [llength $ports] ports) clocked from [$parent getName] instead of [$leaf getName]"
  }
  return $changed
}

# A buffer at each scan_out port that its driver reaches over a long wire
# The chains were stitched after the flow buffered the ports, so a chain's last register,
# or the repair's wire buffer after it, drove its port over up to 265 um of routed wire,
# with up to 562 ps of slew at the port in run eco-7. Returns the number of buffers.
proc ::spg_buffer_scan_outputs {min_distance_um buffer_cell} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_out* $name]} {
      continue
    }
    set net [$bterm getNet]
    set driver [::spg_driver_iterm $net]
    if {$driver eq ""} {
      error "eco: $name has no driving cell"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lassign [lrange [$driver getAvgXY] 1 2] dx dy
    set distance [expr {(abs($x - $dx) + abs($y - $dy)) / 1000.0}]
    if {$distance < $min_distance_um} {
      continue
    }
    # Inside the core beside the port; the legalizer moves it to the nearest free site.
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin] + 1000), [$core xMax] - 1000) / 1000.0}]
    set y [expr {min(max($y, [$core yMin] + 1000), [$core yMax] - 1000) / 1000.0}]
    set tag [regsub -all {[^A-Za-z0-9]} $name {}]
    insert_buffer -net [get_nets -of_objects [::spg_sta_pin $driver]] -load_pins [get_ports $name] -buffer_cell $buffer_cell \
      -location [list $x $y] -buffer_name scan_output_$tag -net_name scan_output_net_$tag
    incr count
    puts [format "eco: %s buffered at the port, %.1f um from %s" $name $distance [[$driver getInst] getName]]
  }
  return $count
}

# Split sinks into clusters by location, at most max_sinks each (Lloyd's k-means)
# sinks is a list of {iterm x y}; returns a list of clusters, each a list of such entries.
proc ::spg_cluster_sinks {sinks max_sinks} {
  set count [expr {int(ceil([llength $sinks] / double($max_sinks)))}]
  if {$count < 2} {
    set count 2
  }
  # Start from equal slices along the longer side
  set xs [lmap s $sinks {lindex $s 1}]
  set ys [lmap s $sinks {lindex $s 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    set slice [lrange $sorted [expr {$k * [llength $sorted] / $count}] [expr {($k + 1) * [llength $sorted] / $count - 1}]]
    lappend centres [::spg_centre $slice]
  }
  for {set round 0} {$round < 20} {incr round} {
    set clusters [lrepeat $count {}]
    foreach sink $sinks {
      set best 0
      set best_distance ""
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set d [expr {abs([lindex $sink 1] - $cx) + abs([lindex $sink 2] - $cy)}]
        if {$best_distance eq "" || $d < $best_distance} {
          set best $k
          set best_distance $d
        }
      }
      lset clusters $best [concat [lindex $clusters $best] [list $sink]]
    }
    set clusters [lmap c $clusters {if {[llength $c]} {set c} else continue}]
    set new_centres [lmap c $clusters {::spg_centre $c}]
    if {$new_centres eq $centres} {
      break
    }
    set centres $new_centres
    set count [llength $centres]
  }
  return $clusters
}

# Centre of a list of {iterm x y}
proc ::spg_centre {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]]
}

# Split the clock leaves whose registers see too slow a slew at the slow corner
# The leaves of run eco-7 ran on M2 and M3, which the global router leaves to clock nets
# that reach registers, and the reroute made some 150 um long: 83 register clock pins were
# over the 60 ps limit at TT. Each slow leaf's sinks are clustered, at most max_sinks to a
# cluster. The leaf's buffer keeps the cluster nearest to it, and each other cluster gets a
# copy of that buffer at its centre, driven from the leaf buffer's own input net, so that
# its registers see as many buffers as before. Returns the number of buffers added.
proc ::spg_split_clock_leaves {limit_ps max_sinks {prefix clock_leaf}} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit_ps} {
      dict set nets [[[sta::sta_to_db_pin $pin] getNet] getName] 1
    }
  }
  set added 0
  set split 0
  foreach net_name [dict keys $nets] {
    set net [$block findNet $net_name]
    set driver [::spg_driver_iterm $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts "eco: clock net $net_name not split: no buffer drives it"
      continue
    }
    set sinks {}
    set other 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lassign [lrange [$iterm getAvgXY] 1 2] x y
        lappend sinks [list $iterm $x $y]
      } else {
        # Buffers and gates on the leaf (an earlier split's buffer, say) stay on the leaf's
        # own buffer with the cluster nearest to it.
        incr other
      }
    }
    if {[llength $sinks] < 2} {
      puts "eco: clock net $net_name not split: [llength $sinks] registers"
      continue
    }
    set leaf_buffer [$driver getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    lassign [lrange [$driver getAvgXY] 1 2] bx by
    set clusters [::spg_cluster_sinks $sinks $max_sinks]
    # The leaf's own buffer keeps the cluster nearest to it
    set nearest 0
    set nearest_distance ""
    for {set k 0} {$k < [llength $clusters]} {incr k} {
      lassign [::spg_centre [lindex $clusters $k]] cx cy
      set d [expr {abs($cx - $bx) + abs($cy - $by)}]
      if {$nearest_distance eq "" || $d < $nearest_distance} {
        set nearest $k
        set nearest_distance $d
      }
    }
    incr split
    for {set k 0} {$k < [llength $clusters]} {incr k} {
      if {$k == $nearest} {
        continue
      }
      set cluster [lindex $clusters $k]
      lassign [::spg_centre $cluster] cx cy
      incr added
      set name ${prefix}_$added
      set inst [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
      if {$inst eq "NULL"} {
        error "eco: could not make instance $name"
      }
      $inst setLocation $cx $cy
      $inst setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block ${prefix}_net_$added]
      $new_net setSigType CLOCK
      [$inst findITerm A] connect $parent
      [$inst findITerm Y] connect $new_net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $new_net
      }
    }
    puts [format "eco: clock net %s (%d registers, %d other loads) split into %d clusters" $net_name [llength $sinks] $other \
      [llength $clusters]]
  }
  puts "eco: $split slow clock leaves split, $added leaf buffers added"
  return $added
}

# A buffer of its own for each macro input that still misses hold
# The repair leaves the data into the macros, whose nets each drive several macros, and
# whose hold buffer would break the slew limit. Each such pin gets its own buffer, and the
# repair then delays that single load. (flow/eco.tcl does the same in the first repair.)
proc ::spg_isolate_macro_hold_pins {margin_ps prefix} {
  set block [ord::get_db_block]
  set isolated 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [::spg_sta_pin $iterm]
      if {[sta::is_clock $pin]} {
        continue
      }
      if {[get_property $pin slack_min] >= $margin_ps} {
        continue
      }
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      incr isolated
      insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell BUFx2_ASAP7_75t_R \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name ${prefix}_$isolated \
        -net_name ${prefix}_net_$isolated
    }
  }
  puts "eco: $isolated macro inputs given a buffer of their own"
  return $isolated
}

# Data inputs of the registers and the macros, the timing endpoints that the ECO mends
proc ::spg_endpoint_pins {} {
  set pins [all_registers -data_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [::spg_sta_pin $iterm]
        if {![sta::is_clock $pin]} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

# Write the setup slack of every endpoint pin, in ps, one "pin slack" line each
proc ::spg_write_endpoint_slacks {path} {
  set f [open $path w]
  puts $f "# Written by flow/eco_post.tcl: setup slack in ps of each endpoint in the functional mode"
  set count 0
  foreach pin [::spg_endpoint_pins] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    puts $f "[get_full_name $pin] [format %.1f $slack]"
    incr count
  }
  close $f
  puts "eco: setup slack of $count endpoints written to [file tail $path]"
}

# Take out the wires of every net that the ECO step changed, so that the last route routes
# those nets alone and keeps the wires of the rest
# A net changed if its pins differ from pins_before, if it is gone, or if it connects a
# moved cell or a cell whose footprint differs from masters_before (resized or new). A
# threshold-voltage swap keeps the footprint: the kit's L, R and SL cells differ in their
# implant layers only, so their wires stay, unless keep_swaps is 0.
# Keeping the other wires keeps the timing that the repair saw on their extraction: a
# route of the whole design moved the worst setup path of run eco-8 from -1.5 ps in the
# repair's view to -153.6 ps, with single nets 18% to 55% longer than in the route before.
proc ::spg_unroute_changed {block pins_before masters_before moved {keep_swaps 1}} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set before [expr {[dict exists $masters_before $name] ? [dict get $masters_before $name] : ""}]
    set now [[$inst getMaster] getName]
    if {$before eq "" || ($keep_swaps && [::spg_footprint $before] ne [::spg_footprint $now]) || \
        (!$keep_swaps && $before ne $now)} {
      lappend moved $name
    }
  }
  set changed [::spg_changed_nets $block $pins_before $moved]
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[dict exists $changed [::spg_plain_name [$net getName]]]} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "eco: wires of $unrouted changed nets taken out, [dict size $changed] nets changed"
  return $unrouted
}

# A master's name without its threshold-voltage suffix
proc ::spg_footprint {master_name} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master_name {}]
}

# A clock buffer of their own for the registers that drive phy_tx_phase
# The first repair clocked them from the net above their leaf, which gave the PHY phase
# outputs their setup slack, but put them 61 ps ahead of the mean of the tx port registers
# at sign-off (run eco-8), over the 50 ps that the specification allows. A buffer of the
# leaves' kind between their clock net and them, at their centre, clocks them one stage
# later. Returns the number of buffers.
proc ::spg_phase_clock_stage {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    if {[string match phy_tx_phase* [$bterm getName]]} {
      dict set registers [[[lindex [::spg_register_behind [$bterm getNet]] 0] getInst] getName] 1
    }
  }
  set by_net [dict create]
  foreach name [dict keys $registers] {
    set clock [[$block findInst $name] findITerm CLK]
    set driver [::spg_driver_iterm [$clock getNet]]
    if {$driver ne "" && [string match phase_clock* [[$driver getInst] getName]]} {
      continue
    }
    dict lappend by_net [[$clock getNet] getName] [::spg_sta_pin $clock]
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
    incr count
    insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -buffer_cell BUFx12_ASAP7_75t_L \
      -location [list [expr {$x / [llength $pins] / 1000.0}] [expr {$y / [llength $pins] / 1000.0}]] \
      -buffer_name phase_clock_$count -net_name phase_clock_net_$count
    puts "eco: [llength $pins] phase registers on $net_name given a clock buffer of their own"
  }
  return $count
}

# Signal wires estimated as routing makes them (round 3 on)
# The placement estimate of the platform's wire RC proved optimistic for the nets that the
# ECO changes and that the next route then routes among the kept wires. On the final
# database of run eco-10, against its extraction (flow/wire_ratio.tcl and
# flow/wire_ratio.py), the median ratio of the routed wire capacitance to the estimate was
# 1.20 to 1.69 by length and the 75th percentile 1.28 to 1.97; the routed resistance was
# 0.86 to 1.84 times the estimate. The slew repair then plans its buffers and the setup
# repair its threshold voltages on the scaled estimate, and the hold repair runs on the
# platform's, which routing exceeds for most nets and which is therefore the safe side for
# hold.
# Reads the platform's signal wire RC from its setRC.tcl and sets it scaled, or as it was
# with scales of 1. Returns {resistance capacitance} as set.
proc ::spg_signal_wire_rc {r_scale c_scale} {
  set f [open $::env(PLATFORM_DIR)/setRC.tcl r]
  set text [read $f]
  close $f
  if {![regexp -line {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $text -> r c]} {
    error "eco: no signal wire RC in the platform's setRC.tcl"
  }
  set r [expr {$r * $r_scale}]
  set c [expr {$c * $c_scale}]
  set_wire_rc -signal -resistance $r -capacitance $c
  puts [format "eco: signal wire RC estimate %.5g kohm/um, %.5g fF/um (scales %.2f, %.2f)" $r $c $r_scale $c_scale]
  return [list $r $c]
}

# Split the clock nets between tree levels whose loads see too slow a slew
# The extraction of run eco-10 had three clock nets over the 250 ps limit of signal slew at
# SS, worst clknet_2_3_0_axi_clock (a BUFx12 to 17 leaf buffers over 155 um, 418 ps at
# their inputs), which also carries two leaf copies of the second round. A clock net with a
# load over limit_ps at the slow corner, driven by a buffer and with no register among its
# loads (leaves are split by ::spg_split_clock_leaves), has its loads clustered, at most
# max_sinks to a cluster. Its driver keeps the nearest cluster; each other cluster gets a
# copy of the driver at its centre, driven from the driver's own input net, so that every
# load sees as many buffers as before. With place "driver" (round 4 on) each copy starts
# beside the driver instead: in run eco-12 the copy clock_trunk3_3, at its cluster's
# centre, took a long input wire from the net above and was 85.9 ps slow against 24.5 ps
# for the driver, which clocked its cluster's registers 92 ps late and gave the functional
# mode's worst hold misses. Returns the number of buffers added.
proc ::spg_split_clock_trunks {limit_ps max_sinks prefix {place centre}} {
  set block [ord::get_db_block]
  set slow [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [get_property [::spg_sta_pin $iterm] slew_max] > $limit_ps} {
        dict set slow [$net getName] 1
        break
      }
    }
  }
  set added 0
  set split 0
  foreach net_name [dict keys $slow] {
    set net [$block findNet $net_name]
    set driver [::spg_driver_iterm $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts "eco: clock net $net_name not split: no buffer drives it"
      continue
    }
    set sinks {}
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        incr registers
      }
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      lappend sinks [list $iterm $x $y]
    }
    if {$registers > 0 || [llength $sinks] < 2} {
      puts "eco: clock net $net_name not split: $registers registers, [llength $sinks] loads"
      continue
    }
    set trunk_buffer [$driver getInst]
    set parent [[$trunk_buffer findITerm A] getNet]
    lassign [lrange [$driver getAvgXY] 1 2] bx by
    set clusters [::spg_cluster_sinks $sinks $max_sinks]
    set nearest 0
    set nearest_distance ""
    for {set k 0} {$k < [llength $clusters]} {incr k} {
      lassign [::spg_centre [lindex $clusters $k]] cx cy
      set d [expr {abs($cx - $bx) + abs($cy - $by)}]
      if {$nearest_distance eq "" || $d < $nearest_distance} {
        set nearest $k
        set nearest_distance $d
      }
    }
    incr split
    for {set k 0} {$k < [llength $clusters]} {incr k} {
      if {$k == $nearest} {
        continue
      }
      set cluster [lindex $clusters $k]
      lassign [::spg_centre $cluster] cx cy
      if {$place eq "driver"} {
        lassign [$trunk_buffer getLocation] cx cy
      }
      incr added
      set name ${prefix}_$added
      set inst [odb::dbInst_create $block [$trunk_buffer getMaster] $name]
      if {$inst eq "NULL"} {
        error "eco: could not make instance $name"
      }
      $inst setLocation $cx $cy
      $inst setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block ${prefix}_net_$added]
      $new_net setSigType CLOCK
      [$inst findITerm A] connect $parent
      [$inst findITerm Y] connect $new_net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $new_net
      }
    }
    puts [format "eco: clock net %s (%d loads) split into %d clusters" $net_name [llength $sinks] [llength $clusters]]
  }
  puts "eco: $split slow clock trunk nets split, $added trunk buffers added"
  return $added
}

# Input pins of signal nets over a slew at the slow corner, as a dict net name -> pins
proc ::spg_slow_signal_pins {limit_ps} {
  set block [ord::get_db_block]
  set slow [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [::spg_sta_pin $iterm]
      if {[get_property $pin slew_max] > $limit_ps} {
        dict lappend slow [$net getName] $pin
      }
    }
  }
  return $slow
}

# A buffer halfway along each signal net that the electrical repair left over a slew
# The electrical repair plans its buffers on its own estimate of a net from the placement,
# so that a routed net whose wire came out long keeps its slow slew: in run eco-10 it
# buffered 8 of 204 such nets. Each net still over limit_ps at the slow corner gets a
# buffer halfway from its driver to the centre of its loads, which drives all its loads.
# Nets without a driving cell (ports) are left and reported, and so are the timer nets in
# kept (::spg_critical_nets). Returns the number of buffers.
proc ::spg_split_slow_wires {limit_ps buffer_cell prefix {kept {}}} {
  set block [ord::get_db_block]
  set slow [::spg_slow_signal_pins $limit_ps]
  set skip [dict create]
  foreach sta_net $kept {
    dict set skip [::spg_plain_name [get_full_name $sta_net]] 1
  }
  set count 0
  set left 0
  dict for {net_name pins} $slow {
    if {[dict exists $skip [::spg_plain_name $net_name]]} {
      incr left
      continue
    }
    set net [$block findNet $net_name]
    set driver [::spg_driver_iterm $net]
    if {$driver eq ""} {
      puts "eco: net $net_name over $limit_ps ps left: no driving cell"
      continue
    }
    set loads {}
    set x 0.0
    set y 0.0
    set placed 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [::spg_sta_pin $iterm]
        lassign [lrange [$iterm getAvgXY] 1 2] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr placed
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads [get_ports [$bterm getName]]
    }
    if {$placed == 0} {
      puts "eco: net $net_name over $limit_ps ps left: no cell among its loads"
      continue
    }
    set x [expr {$x / $placed}]
    set y [expr {$y / $placed}]
    lassign [lrange [$driver getAvgXY] 1 2] dx dy
    set mx [expr {($x + $dx) / 2000.0}]
    set my [expr {($y + $dy) / 2000.0}]
    incr count
    insert_buffer -net [get_nets -of_objects [::spg_sta_pin $driver]] -load_pins $loads -buffer_cell $buffer_cell \
      -location [list $mx $my] -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    puts [format "eco: net %s (%d loads, %d over %.0f ps) given a buffer at %.1f %.1f" $net_name [llength $loads] \
      [llength $pins] $limit_ps $mx $my]
  }
  puts "eco: $count slow signal nets given a buffer halfway, $left critical ones left"
  return $count
}

# Signal nets that a path of less setup slack than limit_ps passes through
# Round 3 of run eco-11 repaired the critical paths of eco-10's route by upsizing and
# buffering on them, and the route of the nets that it changed made them up to twice as
# long as in the route before (the net after place14393 14.6 to 27.9 fF, after _083357_
# 20.9 to 41.8 fF): setup went from -108 to -306 ps at sign-off. The nets returned here are
# kept out of the slew repairs, so that their routed wires stay. Returns timer nets.
proc ::spg_critical_nets {limit_ps} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [::spg_driver_iterm $net]
    if {$driver eq ""} {
      continue
    }
    set pin [::spg_sta_pin $driver]
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $limit_ps} {
      lappend nets [get_nets -of_objects $pin]
    }
  }
  return $nets
}

# Undo the footprint changes of a setup repair, keeping its threshold-voltage swaps
# A cell that the repair resized takes its old size again in the threshold voltage that
# the repair gave it, so that it keeps its place and wires. Returns the number of cells.
proc ::spg_keep_footprints {masters_before} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set count 0
  dict for {name before} $masters_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set now [[$inst getMaster] getName]
    if {[::spg_footprint $now] eq [::spg_footprint $before]} {
      continue
    }
    set master "NULL"
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $now -> vt]} {
      set master [$db findMaster "[::spg_footprint $before]_ASAP7_75t_$vt"]
    }
    if {$master eq "NULL"} {
      set master [$db findMaster $before]
    }
    $inst swapMaster $master
    incr count
  }
  puts "eco: $count resized cells given their old size back, in the threshold voltage that the repair chose"
  return $count
}

# Shift-mode hold slack per pin, in ps, as flow/eco_hold_budget.tcl wrote it
proc ::spg_read_budget {path} {
  set budget [dict create]
  set f [open $path r]
  while {[gets $f line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[catch {llength $line} n] || $n != 2 || ![string is double -strict [lindex $line 1]]} {
      close $f
      error "eco: unparsed line in $path: $line"
    }
    dict set budget [lindex $line 0] [lindex $line 1]
  }
  close $f
  if {[dict size $budget] == 0} {
    error "eco: no slack in $path"
  }
  return $budget
}

# A pin's instance name and port, from the timer's full name; a top-level port has no
# instance ("")
proc ::spg_pin_parts {pin} {
  set name [get_full_name $pin]
  if {![regexp {^(.*)/([^/]+)$} $name -> inst port]} {
    return [list "" $name]
  }
  return [list $inst $port]
}

# The delay of a buffer, in ps, on the latest (max) or earliest (min) arrivals at its pins:
# the larger of the rise and fall delays for min, the smaller for max, so that what a
# change costs hold or gains setup is not overstated. "" if the timer has no arrival.
proc ::spg_buffer_delay {inst_name min_max} {
  set a [sta::find_pin $inst_name/A]
  set y [sta::find_pin $inst_name/Y]
  # The slack query brings the timing up to date; the arrival query alone does not build the
  # timing graph
  get_property $y slack_max
  set delays {}
  foreach edge {rise fall} {
    set at_a [get_property $a arrival_${min_max}_$edge]
    set at_y [get_property $y arrival_${min_max}_$edge]
    if {[string is double -strict $at_a] && [string is double -strict $at_y] && abs($at_a) < 1e6 && abs($at_y) < 1e6} {
      lappend delays [expr {$at_y - $at_a}]
    }
  }
  if {[llength $delays] == 0} {
    return ""
  }
  set delays [lsort -real $delays]
  return [expr {$min_max eq "min" ? [lindex $delays end] : [lindex $delays 0]}]
}

# The hold slack of a pin, in ps, in the functional mode (the timer) and the shift mode
# (budget), less what earlier changes took from it (consumed, a dict). A pin of the shift
# budget that is missing fails: every pin asked for here is one that the budget step wrote.
proc ::spg_hold_room {pin budget consumed} {
  set name [get_full_name $pin]
  if {![dict exists $budget $name]} {
    error "eco: $name is not in the shift-mode hold budget"
  }
  set func [get_property $pin slack_min]
  if {![string is double -strict $func] || $func > 1e6} {
    set func 1e6
  }
  set room [expr {min($func, [dict get $budget $name])}]
  if {[dict exists $consumed $name]} {
    set room [expr {$room - [dict get $consumed $name]}]
  }
  return $room
}

# Hold buffers off the failing setup paths, where the hold slack of both modes can spare them
# On the route of run eco-12 the worst setup paths carried hold buffers of earlier rounds
# that the hold slack no longer needed: the read-pointer synchronizers' first stages of
# the lane FIFO (-98.5 ps at SS) passed two buffers with 108 ps of functional and 130 ps of
# shift hold slack, and the 110 ps delay cell of the shift round 2 after the gate that joins
# the lane FIFO's reset (the setup path) to the read pointer (the shift mode's hold path,
# 7.2 ps of slack). For each failing setup path of the functional mode, worst first, this
#   - takes out hold buffers (cells named hold* and shift_hold*) while the hold slack of both
#     modes at them, less their delay at the fast corner, stays at least margin_ps;
#   - moves a hold buffer that must stay, and whose input is driven by a gate of several
#     inputs, onto the gate's other inputs, if the setup path's input keeps margin_ps of hold
#     without it and the other inputs have its delay in setup slack to spare;
# until the delay taken off the path covers its negative slack and setup_margin_ps. What is
# taken off one path's hold buffers is charged to the hold room of the path's other hold
# buffers. The shift-mode slack comes from budget (::spg_read_budget), the functional from
# the timer before any change. Returns the number of buffers taken out and moved.
# The pin span, in um, of the net that taking out a buffer would leave: its input net and its
# output net joined, without the buffer's own pins
proc ::spg_merged_span {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set xs {}
  set ys {}
  foreach term {A Y} {
    foreach iterm [[[$inst findITerm $term] getNet] getITerms] {
      if {[[$iterm getInst] getName] eq $inst_name} {
        continue
      }
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
}

# From round 5 on (max_span_um over 0), a hold buffer whose removal would leave a net whose
# pins span more than max_span_um stays: in run eco-13 the removal of hold27669 left the
# BUFx2 in front of it driving a 52.5 fF wire at 431 ps of slew, the worst setup path.
proc ::spg_trim_hold_buffers {budget margin_ps setup_margin_ps prefix {max_span_um 0}} {
  set block [ord::get_db_block]
  # The paths' pins are read before any other timing query, which can free the path objects
  set paths {}
  foreach pe [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    lappend paths [list [get_full_name [$pe pin]] [expr {[$pe slack] * 1e12}] [lreverse [[$pe path] pins]]]
  }
  # Every decision is made on the timing before the first change
  set plans {}
  foreach path $paths {
    lassign $path endpoint slack pins
    set hold_buffers {}
    for {set k 0} {$k < [llength $pins]} {incr k} {
      lassign [::spg_pin_parts [lindex $pins $k]] inst port
      if {$port ne "Y" || ![regexp {^(shift_)?hold} $inst]} {
        continue
      }
      set db_inst [$block findInst $inst]
      if {$db_inst eq "NULL" || ![regexp {^(BUF|HB)} [[$db_inst getMaster] getName]]} {
        continue
      }
      set d_min [::spg_buffer_delay $inst min]
      set d_max [::spg_buffer_delay $inst max]
      if {$d_min eq "" || $d_max eq ""} {
        continue
      }
      # The gate before the buffer and its input on this path
      set gate_input ""
      if {$k >= 3} {
        set gate [lindex [::spg_pin_parts [lindex $pins [expr {$k - 2}]]] 0]
        set db_gate [$block findInst $gate]
        if {$db_gate ne "NULL" && ![[$db_gate getMaster] isSequential] && ![[$db_gate getMaster] isBlock] && \
            [lindex [::spg_pin_parts [lindex $pins [expr {$k - 3}]]] 0] eq $gate} {
          set gate_input [lindex $pins [expr {$k - 3}]]
        }
      }
      lappend hold_buffers [list $inst $d_min $d_max [lindex $pins $k] $gate_input]
    }
    if {[llength $hold_buffers] > 0} {
      lappend plans [list $endpoint $slack $hold_buffers]
    }
  }
  set consumed [dict create]
  set remove [dict create]
  set moves [dict create]
  foreach plan $plans {
    lassign $plan endpoint slack hold_buffers
    set need [expr {-$slack + $setup_margin_ps}]
    set gained 0.0
    set done {}
    foreach hb $hold_buffers {
      lassign $hb inst d_min d_max y
      if {[dict exists $remove $inst] || [dict exists $moves $inst]} {
        set gained [expr {$gained + $d_max}]
      }
    }
    # Largest setup delay first
    foreach hb [lsort -real -decreasing -index 2 $hold_buffers] {
      if {$gained >= $need} {
        break
      }
      lassign $hb inst d_min d_max y gate_input
      if {[dict exists $remove $inst] || [dict exists $moves $inst]} {
        continue
      }
      set room [::spg_hold_room $y $budget $consumed]
      set short [expr {$max_span_um <= 0 || [::spg_merged_span $inst] <= $max_span_um}]
      if {$short && $room - $d_min >= $margin_ps} {
        dict set remove $inst 1
      } elseif {$gate_input ne "" && [::spg_hold_room $gate_input $budget $consumed] - $d_min >= $margin_ps} {
        # The other inputs of the gate take the delay, if their setup slack spares it
        lassign [::spg_pin_parts $gate_input] gate gate_port
        set others {}
        set fits 1
        foreach iterm [[$block findInst $gate] getITerms] {
          if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq $gate_port} {
            continue
          }
          set pin [::spg_sta_pin $iterm]
          set setup [get_property $pin slack_max]
          if {[string is double -strict $setup] && $setup < 1e6 && $setup - $d_max < $setup_margin_ps} {
            set fits 0
          }
          lappend others $pin
        }
        set net [[[$block findInst $inst] findITerm A] getNet]
        if {!$fits || [llength $others] == 0 || [llength [$net getITerms]] != 2} {
          continue
        }
        dict set moves $inst $others
      } else {
        continue
      }
      set gained [expr {$gained + $d_max}]
      foreach other $hold_buffers {
        set name [get_full_name [lindex $other 3]]
        set before [expr {[dict exists $consumed $name] ? [dict get $consumed $name] : 0.0}]
        dict set consumed $name [expr {$before + $d_min}]
      }
    }
    puts [format "eco: setup path to %s (%.1f ps): %.1f ps of hold buffers off it" $endpoint $slack $gained]
  }
  # The changes
  set count 0
  dict for {inst others} $moves {
    set master [[[$block findInst $inst] getMaster] getName]
    foreach pin $others {
      incr count
      lassign [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] px py
      insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell $master \
        -location [list [expr {$px / 1000.0}] [expr {$py / 1000.0}]] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    }
    puts "eco: hold buffer $inst moved onto [llength $others] other inputs of the gate that drives it"
    dict set remove $inst 1
  }
  # remove_buffers with no instance takes out every buffer of the design, so the count is
  # checked
  if {[dict size $remove] > 0} {
    set before [llength [$block getInsts]]
    remove_buffers {*}[dict keys $remove]
    set taken [expr {$before - [llength [$block getInsts]]}]
    if {$taken != [dict size $remove]} {
      error "eco: $taken buffers taken out, [dict size $remove] meant"
    }
  }
  puts "eco: [expr {[dict size $remove] - [dict size $moves]}] hold buffers taken off failing setup paths, [dict size $moves] moved onto other inputs ($count buffers)"
  return [dict size $remove]
}

# The latest rising arrival at a pin, in ps; fails if the timer has none
proc ::spg_rise_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  get_property $pin slack_max
  set at [get_property $pin arrival_max_rise]
  if {![string is double -strict $at] || abs($at) > 1e6} {
    error "eco: no arrival at $pin_name"
  }
  return $at
}

# Slow trunk copies of an earlier round moved beside a buffer of their level (round 5 on)
# Round 3 placed its copies at their clusters' centre. On round 4's routed view (run eco-12)
# the clock reached the output of the copy clock_trunk3_3 46.9 ps after the output of
# clkbuf_4_8_0_core_clock_regs, the buffer that it copies, 27 um away: the copy clocked the
# registers of its cluster late, which gave the worst hold misses of eco-12 and, in round
# 4's repair, a setup miss in lane 3's gearbox (launched from the copy's cluster). Each
# instance matching pattern whose output the clock reaches at the slow corner more than
# excess_ps after the output of the nearest buffer of its own cell on its input net (its
# level, not itself a copy) moves onto that buffer's place, if it lies within max_um, and
# the legalizer puts it on the nearest free site: a longer move would give the copy an
# output wire as long as the input wire that it takes away. Returns the names of the moved
# instances.
proc ::spg_move_trunk_copies {pattern excess_ps max_um} {
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set parent [[$inst findITerm A] getNet]
    lassign [$inst getLocation] cx cy
    set nearest ""
    set nearest_distance ""
    foreach iterm [$parent getITerms] {
      set other [$iterm getInst]
      if {![$iterm isInputSignal] || [$other getName] eq $name || [[$other getMaster] getName] ne $master || \
          [string match clock_trunk* [$other getName]]} {
        continue
      }
      lassign [$other getLocation] x y
      set d [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$nearest eq "" || $d < $nearest_distance} {
        set nearest $other
        set nearest_distance $d
      }
    }
    if {$nearest eq ""} {
      puts "eco: trunk copy $name not moved: no buffer of its cell on its input net"
      continue
    }
    # Latest rising arrival at the outputs, which takes in the input wire from the level above
    set own [::spg_rise_arrival $name/Y]
    set level [::spg_rise_arrival [$nearest getName]/Y]
    if {$own - $level <= $excess_ps} {
      puts [format "eco: trunk copy %s kept: output at %.1f ps against %.1f ps for %s" $name $own $level [$nearest getName]]
      continue
    }
    if {$nearest_distance > $max_um * 1000} {
      puts [format "eco: trunk copy %s kept: output at %.1f ps against %.1f ps, but %.1f um from %s" $name $own $level \
        [expr {$nearest_distance / 1000.0}] [$nearest getName]]
      continue
    }
    lassign [$nearest getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend moved $name
    puts [format "eco: trunk copy %s (output at %.1f ps against %.1f ps) moved %.1f um, to beside %s" $name $own $level \
      [expr {$nearest_distance / 1000.0}] [$nearest getName]]
  }
  return $moved
}

# The worst hold slack, in ps, of the paths into a pin that start from another instance
# than inst_name, among the worst count paths; if all of them start from inst_name, the
# slack of the last one (a bound). 1e6 if the pin has no hold path.
# As written, the start compared is the first pin of the path's pins, which with
# propagated clocks is the clock's source pin (the clock gate's output or the clock port),
# never the launching register: the first path always counts, and the figure is the worst
# hold slack at the pin, the register's own paths included. That is the safe side for the
# clock delay that ::spg_delay_capture_clocks plans on it (run eco-15 ran so).
proc ::spg_hold_from_others {pin_name inst_name count} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "eco: the timer has no pin $pin_name"
  }
  # The paths are read before any other timing query, which can free the path objects
  set found {}
  foreach pe [find_timing_paths -path_delay min -to $pin -group_path_count $count -endpoint_path_count $count \
      -sort_by_slack] {
    lappend found [list [expr {[$pe slack] * 1e12}] [get_full_name [lindex [[$pe path] pins] end]]]
  }
  if {[llength $found] == 0} {
    return 1e6
  }
  foreach item $found {
    lassign $item slack start
    if {[lindex [::spg_pin_parts [sta::find_pin $start]] 0] ne $inst_name} {
      return $slack
    }
  }
  return [lindex $found end 0]
}

# Loads of hold buffer chains on failing setup paths moved to an earlier net of the chain
# (round 6 on). On the route of run eco-13 the path from the table select register to the
# address of a script macro (-65.0 ps at sign-off) passed a chain of seven hold buffers that
# the trim of round 4 kept, since the chain's last net feeds another branch that needs
# their delay. The load of the chain on the failing path is connected instead to the
# earliest net of the chain at which its own hold slack, in both modes and less the fast
# delay of the buffers that it skips, keeps margin_ps, and whose pins, with it, span at
# most max_span_um; the latest such net that covers the path's negative slack and
# setup_margin_ps is taken. Decisions are made on the timing before the first change, the
# shift mode's slack comes from budget (::spg_read_budget), and a hold buffer left without
# a load is taken out. Returns the number of loads moved.
proc ::spg_retap_hold_chains {budget margin_ps setup_margin_ps max_span_um} {
  set block [ord::get_db_block]
  set paths {}
  foreach pe [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    lappend paths [list [get_full_name [$pe pin]] [expr {[$pe slack] * 1e12}] [lreverse [[$pe path] pins]]]
  }
  set consumed [dict create]
  set retaps [dict create]
  foreach path $paths {
    lassign $path endpoint slack pins
    set need [expr {-$slack + $setup_margin_ps}]
    # Chains of hold buffers on the path: runs of {buffer A-pin index, buffer name}
    set runs {}
    set run {}
    for {set k 1} {$k < [llength $pins]} {incr k} {
      lassign [::spg_pin_parts [lindex $pins $k]] inst port
      set is_hold 0
      if {[regexp {^(shift_)?hold} $inst]} {
        set db_inst [$block findInst $inst]
        set is_hold [expr {$db_inst ne "NULL" && [regexp {^(BUF|HB)} [[$db_inst getMaster] getName]]}]
      }
      if {$is_hold && $port eq "Y" && [lindex [::spg_pin_parts [lindex $pins [expr {$k - 1}]]] 0] eq $inst} {
        lappend run [list $k $inst]
        continue
      }
      if {$is_hold && $port eq "A"} {
        # A chain goes on only from the output of its last buffer
        if {[llength $run] > 0 && $k != [lindex $run end 0] + 1} {
          set run {}
        }
        continue
      }
      # The pin right after the chain's last output is the chain's load on this path
      if {[llength $run] > 0 && $k == [lindex $run end 0] + 1} {
        lappend runs [list $run $k]
      }
      set run {}
    }
    set gained 0.0
    foreach item $runs {
      if {$gained >= $need} {
        break
      }
      lassign $item run load_index
      set load [lindex $pins $load_index]
      set load_name [get_full_name $load]
      if {[dict exists $retaps $load_name]} {
        continue
      }
      lassign [::spg_pin_parts $load] load_inst load_port
      if {$load_inst eq ""} {
        continue
      }
      # Delays of the chain's buffers, first to last
      set d_min {}
      set d_max {}
      set ok 1
      foreach b $run {
        set lo [::spg_buffer_delay [lindex $b 1] min]
        set hi [::spg_buffer_delay [lindex $b 1] max]
        if {$lo eq "" || $hi eq ""} {
          set ok 0
          break
        }
        lappend d_min $lo
        lappend d_max $hi
      }
      if {!$ok || ![dict exists $budget $load_name]} {
        puts "eco: chain load $load_name skipped: [expr {$ok ? {not in the hold budget} : {no buffer delay}}]"
        continue
      }
      set room [::spg_hold_room $load $budget $consumed]
      set n [llength $run]
      # Tap j: the net before the chain's buffer j (0 is the chain's input net), skipping
      # buffers j .. n-1; the latest tap that covers the need, else the earliest that fits
      set choice ""
      for {set j [expr {$n - 1}]} {$j >= 0} {incr j -1} {
        set cost 0.0
        set gain 0.0
        for {set i $j} {$i < $n} {incr i} {
          set cost [expr {$cost + [lindex $d_min $i]}]
          set gain [expr {$gain + [lindex $d_max $i]}]
        }
        if {$room - $cost < $margin_ps} {
          break
        }
        set tap_net [[[$block findInst [lindex $run $j 1]] findITerm A] getNet]
        set xs {}
        set ys {}
        foreach iterm [$tap_net getITerms] {
          lassign [lrange [$iterm getAvgXY] 1 2] x y
          lappend xs $x
          lappend ys $y
        }
        lassign [lrange [[sta::sta_to_db_pin $load] getAvgXY] 1 2] x y
        lappend xs $x
        lappend ys $y
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
        if {$max_span_um > 0 && $span > $max_span_um} {
          continue
        }
        set choice [list $j $tap_net $cost $gain $span]
        if {$gained + $gain >= $need} {
          break
        }
      }
      if {$choice eq ""} {
        puts [format "eco: chain load %s kept: %.1f ps of hold room" $load_name $room]
        continue
      }
      lassign $choice j tap_net cost gain span
      dict set retaps $load_name [list $load $tap_net]
      set gained [expr {$gained + $gain}]
      # The hold that the move takes is charged to the load and the pins after it on the path
      foreach pin [lrange $pins $load_index end] {
        set name [get_full_name $pin]
        set before [expr {[dict exists $consumed $name] ? [dict get $consumed $name] : 0.0}]
        dict set consumed $name [expr {$before + $cost}]
      }
      puts [format "eco: chain load %s (setup path to %s, %.1f ps) moved before %d of %d hold buffers: %.1f ps off the path, %.1f ps of %.1f ps of hold room, %.1f um span" \
        $load_name $endpoint $slack [expr {$n - $j}] $n $gain $cost $room $span]
    }
  }
  # The changes
  dict for {load_name item} $retaps {
    lassign $item load tap_net
    set iterm [sta::sta_to_db_pin $load]
    $iterm disconnect
    $iterm connect $tap_net
  }
  # Hold buffers left without a load go
  set dead {}
  foreach inst [$block getInsts] {
    if {![regexp {^(shift_)?hold} [$inst getName]] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
      lappend dead $inst
    }
  }
  set removed 0
  while {[llength $dead] > 0} {
    set next {}
    foreach inst $dead {
      set in [[$inst findITerm A] getNet]
      set out [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      # The buffer that drove it may be left without a load in turn
      if {$in ne "NULL" && [llength [$in getITerms]] == 1 && [llength [$in getBTerms]] == 0} {
        set driver [[lindex [$in getITerms] 0] getInst]
        if {[regexp {^(shift_)?hold} [$driver getName]] && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
          lappend next $driver
        }
      }
    }
    set dead $next
  }
  puts "eco: [dict size $retaps] loads of hold buffer chains moved to an earlier net, $removed hold buffers left without a load taken out"
  return [dict size $retaps]
}

# The timer's clock pin and data input pins of a register or macro: {clock {data ...}}; the
# scan pins (SI, SE) are left out of the data pins, since the hold repair that follows can
# delay them without touching a functional path
proc ::spg_capture_pins {inst} {
  set clock ""
  set data {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [::spg_sta_pin $iterm]
    if {[sta::is_clock $pin]} {
      set clock $pin
    } elseif {[[$iterm getMTerm] getName] ni {SI SE}} {
      lappend data $pin
    }
  }
  return [list $clock $data]
}

# Delays, in ps, of a buffer cell as the design already uses it with one load: {cost gain},
# the 75th percentile of its fast (hold) delays and the 25th of its slow (setup) delays,
# over at most count instances
proc ::spg_cell_delays {master_name count} {
  set block [ord::get_db_block]
  set lows {}
  set highs {}
  foreach inst [$block getInsts] {
    if {[llength $lows] >= $count} {
      break
    }
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [llength [$out getITerms]] != 2} {
      continue
    }
    set lo [::spg_buffer_delay [$inst getName] min]
    set hi [::spg_buffer_delay [$inst getName] max]
    if {$lo ne "" && $hi ne ""} {
      lappend lows $lo
      lappend highs $hi
    }
  }
  if {[llength $lows] < 5} {
    error "eco: only [llength $lows] instances of $master_name with one load to measure its delay on"
  }
  set lows [lsort -real $lows]
  set highs [lsort -real $highs]
  set n [llength $lows]
  return [list [lindex $lows [expr {int(0.75 * ($n - 1))}]] [lindex $highs [expr {int(0.25 * ($n - 1))}]]]
}

# Useful skew on the failing setup endpoints (round 6 on)
# On the route of run eco-13 the AXI read-data registers (-62.2 ps at sign-off) are
# captured by axi_clk about 270 ps earlier than the flit source's registers that launch
# into them are clocked by core_clk, and their outputs have over 1.5 ns of setup slack.
# For each register or macro with a failing setup endpoint, worst first, this delays its
# clock by a chain of buffer_cell (macro_cell for a macro, whose clock pin is a larger
# load) next to its clock pin, as many buffers (at most
# max_buffers) as cover its negative slack and setup_margin_ps, while
#   - the hold slack of every data input (scan pins aside), in the
#     functional mode (the timer) and the shift mode (skew_budget, written by
#     flow/eco_hold_budget.tcl), keeps margin_ps after the chain's fast delay;
#   - the setup slack of its outputs keeps setup_margin_ps after the chain's slow delay;
#   - neither its data inputs nor its outputs reach a port (sign-off holds such registers'
#     clock to the tree's mean arrival).
# The buffer's delays are measured on the design's own instances of buffer_cell with one
# load (::spg_cell_delays). Decisions are made on the timing before the first change.
# From round 7 on, a data input whose hold is the limit may be left to the hold repair
# (pad_ratio, pad_guard_ps, max_pads): in round 6 (run eco-15) script macro 0's clock got no
# buffer, since a few write-data inputs with ample setup slack had 15.8 ps of hold.
# Returns the number of buffers inserted.
proc ::spg_delay_capture_clocks {skew_budget margin_ps setup_margin_ps max_buffers buffer_cell macro_cell prefix
    {pad_ratio 0} {pad_guard_ps 0} {max_pads 0}} {
  set block [ord::get_db_block]
  set ends {}
  foreach pe [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    lappend ends [list [get_full_name [$pe pin]] [expr {[$pe slack] * 1e12}]]
  }
  set delays [dict create]
  foreach cell [list $buffer_cell $macro_cell] {
    dict set delays $cell [::spg_cell_delays $cell 200]
    puts [format "eco: %s delays the clock by %.1f ps at the fast corner and %.1f ps at the slow one (design's instances)" \
      $cell {*}[dict get $delays $cell]]
  }
  set worst [dict create]
  set db_insts [dict create]
  foreach e $ends {
    lassign $e pin_name slack
    set pin [sta::find_pin $pin_name]
    lassign [::spg_pin_parts $pin] inst port
    if {$inst ne "" && ![dict exists $worst $inst]} {
      dict set worst $inst $slack
      dict set db_insts $inst [[sta::sta_to_db_pin $pin] getInst]
    }
  }
  set plans {}
  dict for {inst_name slack} $worst {
    set inst [dict get $db_insts $inst_name]
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
      continue
    }
    lassign [::spg_capture_pins $inst] clock data
    if {$clock eq "" || [llength $data] == 0} {
      puts "eco: $inst_name: no clock or data pin"
      continue
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [::spg_sta_pin $iterm]
      }
    }
    set from_ports [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -to $data -group_path_count 1]
    set to_ports [find_timing_paths -path_delay max -from $outputs -to [all_outputs] -group_path_count 1]
    if {[llength $from_ports] > 0 || [llength $to_ports] > 0} {
      puts "eco: $inst_name kept its clock: a port path"
      continue
    }
    set hold 1e6
    set missing ""
    set rooms {}
    foreach pin $data {
      set name [get_full_name $pin]
      if {![dict exists $skew_budget $name]} {
        set missing $name
        break
      }
      set room [expr {min([dict get $skew_budget $name], [::spg_hold_from_others $name $inst_name 20])}]
      set hold [expr {min($hold, $room)}]
      lappend rooms [list $room $pin]
    }
    if {$missing ne ""} {
      puts "eco: $inst_name kept its clock: $missing is not in the shift-mode skew budget"
      continue
    }
    set out_setup 1e6
    foreach pin $outputs {
      set s [get_property $pin slack_max]
      if {[string is double -strict $s] && $s < $out_setup} {
        set out_setup $s
      }
    }
    # A macro's clock pin takes the stronger cell
    set cell [expr {[$master isBlock] ? $macro_cell : $buffer_cell}]
    lassign [dict get $delays $cell] cost_one gain_one
    set need [expr {-$slack + $setup_margin_ps}]
    set by_need [expr {int(ceil($need / $gain_one))}]
    set by_hold [expr {int(floor(($hold - $margin_ps) / $cost_one))}]
    set by_out [expr {int(floor(($out_setup - $setup_margin_ps) / $gain_one))}]
    # From round 7 on (pad_ratio over 0), data inputs whose hold the chain would take under
    # the margin may be left to the hold repair that follows, which delays them alone, if
    # their setup slack covers pad_ratio times the hold that they would lack and
    # pad_guard_ps (the shift step's guard), at most max_pads of them
    set pads 0
    if {$pad_ratio > 0} {
      for {set k [expr {min($by_need, $by_out, $max_buffers)}]} {$k > $by_hold} {incr k -1} {
        set fits 1
        set lacking 0
        foreach item $rooms {
          lassign $item room pin
          set lack [expr {$k * $cost_one + $margin_ps - $room}]
          if {$lack <= 0} {
            continue
          }
          set setup [get_property $pin slack_max]
          if {![string is double -strict $setup] || $setup < $pad_ratio * $lack + $pad_guard_ps} {
            set fits 0
            break
          }
          incr lacking
        }
        if {$fits && $lacking <= $max_pads} {
          set by_hold $k
          set pads $lacking
          break
        }
      }
    }
    set count [expr {min($by_need, $by_hold, $by_out, $max_buffers)}]
    puts [format "eco: %s (%.1f ps): hold room %.1f ps, output setup %.1f ps: %d of %s (need %d), %d inputs left to the hold repair" \
      $inst_name $slack $hold $out_setup [expr {max($count, 0)}] $cell $by_need $pads]
    if {$count >= 1} {
      lappend plans [list $inst_name $clock $count $cell]
    }
  }
  set inserted 0
  foreach plan $plans {
    lassign $plan inst_name clock count buffer_cell
    lassign [lrange [[sta::sta_to_db_pin $clock] getAvgXY] 1 2] px py
    for {set i 0} {$i < $count} {incr i} {
      incr inserted
      insert_buffer -net [get_nets -of_objects $clock] -load_pins [list $clock] -buffer_cell $buffer_cell \
        -location [list [expr {$px / 1000.0}] [expr {$py / 1000.0}]] \
        -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted
    }
  }
  puts "eco: the clocks of [llength $plans] registers and macros delayed by $inserted buffers"
  return $inserted
}

# Earlier clocks for the registers that launch the failing setup paths (round 8 on)
# On the route of run eco-16 the four failing endpoints (-16.5 to -1.6 ps at sign-off) start
# at two registers, the lane FIFO's reset handshake register and the flit source's
# next_script, which the clock reaches 45 and 59 ps after the input of their leaf's buffer,
# while their own inputs have 541 and 492 ps of setup slack. For each register that
# launches a path with less setup slack than slack_ps (up to ten paths an endpoint, so that
# every failing start of an endpoint is seen), worst first and at most max_count of them,
# this moves its clock pin from its leaf net onto the input net of the buffer that drives
# that net, up to max_levels levels up, as few as cover the path's negative slack and
# setup_margin_ps (else as many as are allowed), while
#   - the setup slack of each of its inputs keeps setup_margin_ps after the gain at SS;
#   - the hold slack of every path that it launches to another instance in the functional
#     mode, scan inputs aside, keeps margin_ps after the gain at FF; as in
#     ::spg_delay_capture_clocks, up to max_pads endpoints whose setup slack covers
#     pad_ratio times the hold that they would lack and pad_guard_ps may be left to the hold
#     repair that follows (the shift step mends the shift mode's hold at the scan inputs;
#     a path from the register to itself keeps its hold, since both ends move);
#   - neither its inputs nor its outputs reach a port (sign-off holds such registers'
#     clock to the tree's mean arrival);
#   - only buffers lie between the levels (no clock gate, mux or inverter);
#   - the net above has at most max_parent_loads loads (0: no limit): in run eco-17,
#     next_script moved onto the core tree's level-4 net (18 loads), whose new route came
#     out slower (its resistance from 6.5 to 10.2 kohm summed over the extraction's
#     resistors, 39.9 to 42.1 fF); the register's clock pin then had 99 ps of slew at TT,
#     the flit macros' clocks arrived later (hold -17.6 ps at FF) and block_mode, on the
#     same branch, launched later (setup -25.3 ps at SS).
# The starts of sign-off's failing paths (signoff_list) are taken too, on sign-off's slack.
# Only paths launched and captured by the same clock count: on eco-15's and eco-16's routes
# the ECO's view put the AXI read-data paths from core_clk to axi_clk at -12 ps, which
# sign-off, with its own view of the AXI clock, passes. The gain of a level is the clock's
# latest arrival at the register's clock pin less its latest arrival at the buffer's input,
# at each corner. Decisions are made on the timing before the first change. Returns the
# number of registers moved.
proc ::spg_advance_launch_clocks {slack_ps margin_ps setup_margin_ps max_levels max_count
    {pad_ratio 0} {pad_guard_ps 0} {max_pads 0} {signoff_list ""} {max_parent_loads 0}} {
  set block [ord::get_db_block]
  # Sign-off's failing paths (signoff_list): each listed start is taken with sign-off's slack
  # for its path into the listed endpoint, since this view reads some of those paths far
  # better than sign-off (on eco-16's route, after this round's repairs, next_script's path
  # into script macro 0's address by 61 ps; a first form that shifted the other starts of
  # the endpoint by that difference took seven registers whose paths pass at sign-off)
  set listed_paths {}
  if {$signoff_list ne ""} {
    set f [open $signoff_list]
    foreach line [split [read $f] \n] {
      if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
      }
      if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]]} {
        error "eco: unparsed line in $signoff_list: $line"
      }
      lassign $line start_inst signoff_slack end_inst
      set start [sta::find_instance $start_inst]
      set end [sta::find_instance $end_inst]
      if {$start eq "" || $start eq "NULL" || $end eq "" || $end eq "NULL"} {
        error "eco: $signoff_list names $start_inst or $end_inst, which the timer does not have"
      }
      set own_pe [lindex [find_timing_paths -path_delay max -from [list $start] -to [list $end] -group_path_count 1] 0]
      if {$own_pe eq ""} {
        puts "eco: sign-off's path from $start_inst to $end_inst not found in this view"
        continue
      }
      puts [format "eco: sign-off reads the path from %s to %s at %.1f ps, this view at %.1f ps" $start_inst $end_inst \
        $signoff_slack [expr {[$own_pe slack] * 1e12}]]
      lappend listed_paths [list $signoff_slack [get_full_name [get_property $own_pe startpoint]] \
        [get_full_name [get_property $own_pe startpoint_clock]] [get_full_name [$own_pe pin]]]
    }
  }
  set found {}
  foreach pe [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 10 -unique_paths_to_endpoint \
      -sort_by_slack] {
    set slack [expr {[$pe slack] * 1e12}]
    if {$slack >= $slack_ps} {
      continue
    }
    set start [get_property $pe startpoint]
    set launch [get_property $pe startpoint_clock]
    set capture [get_property $pe endpoint_clock]
    if {$start eq "" || $start eq "NULL" || $launch eq "" || $launch eq "NULL" || $capture eq "" || $capture eq "NULL"} {
      continue
    }
    if {[get_full_name $launch] ne [get_full_name $capture]} {
      continue
    }
    lappend found [list $slack [get_full_name $start] [get_full_name $launch] [get_full_name [$pe pin]]]
  }
  foreach item $listed_paths {
    if {[lindex $item 0] < $slack_ps} {
      lappend found $item
    }
  }
  set worst [dict create]
  foreach item [lsort -real -index 0 $found] {
    lassign $item slack start clock end
    set pin [sta::find_pin $start]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set name [$inst getName]
    if {![dict exists $worst $name]} {
      dict set worst $name [list $slack $clock $end $inst]
    }
  }
  set plans {}
  dict for {name info} $worst {
    if {[llength $plans] >= $max_count} {
      break
    }
    lassign $info slack clock end inst
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set clock_iterm ""
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs [::spg_sta_pin $iterm]
      } elseif {[$iterm isInputSignal]} {
        set pin [::spg_sta_pin $iterm]
        if {[sta::is_clock $pin]} {
          set clock_iterm $iterm
        } else {
          lappend inputs $pin
        }
      }
    }
    if {$clock_iterm eq ""} {
      puts "eco: $name kept its clock: no clock pin"
      continue
    }
    set clock_pin [::spg_sta_pin $clock_iterm]
    # Hold of the paths that it launches to other instances, scan inputs aside, read before
    # the other queries
    set holds {}
    foreach pe [find_timing_paths -path_delay min -from [list $clock_pin] -group_path_count 200 -endpoint_path_count 1 \
        -sort_by_slack] {
      set end_name [get_full_name [$pe pin]]
      if {[regexp {/(SI|SE)$} $end_name] || [lindex [::spg_pin_parts [$pe pin]] 0] eq $name} {
        continue
      }
      lappend holds [list [expr {[$pe slack] * 1e12}] $end_name]
    }
    set from_ports [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -to $inputs -group_path_count 1]
    set to_ports [find_timing_paths -path_delay max -from $outputs -to [all_outputs] -group_path_count 1]
    if {[llength $from_ports] > 0 || [llength $to_ports] > 0} {
      puts "eco: $name kept its clock: a port path"
      continue
    }
    set in_setup 1e6
    foreach pin $inputs {
      set s [get_property $pin slack_max]
      if {[string is double -strict $s] && $s < $in_setup} {
        set in_setup $s
      }
    }
    lassign [::spg_arrival_range [get_full_name $clock_pin] $clock] own_fast own_slow
    set need [expr {-$slack + $setup_margin_ps}]
    set net [$clock_iterm getNet]
    set chosen ""
    set chosen_info {}
    set why "no buffer drives its clock net"
    for {set level 1} {$level <= $max_levels} {incr level} {
      set driver [::spg_driver_iterm $net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set why "no buffer at level $level"
        break
      }
      set buffer_input [[$driver getInst] findITerm A]
      set parent [$buffer_input getNet]
      if {$parent eq "NULL"} {
        set why "no net at level $level"
        break
      }
      lassign [::spg_arrival_range [get_full_name [::spg_sta_pin $buffer_input]] $clock] up_fast up_slow
      set gain_fast [expr {$own_fast - $up_fast}]
      set gain_slow [expr {$own_slow - $up_slow}]
      set parent_loads [expr {[llength [$parent getITerms]] - 1}]
      if {$max_parent_loads > 0 && $parent_loads > $max_parent_loads} {
        set why [format "the net above, %s, has %d loads (a trunk net) at level %d" [$parent getName] $parent_loads $level]
        break
      }
      if {$in_setup - $gain_slow < $setup_margin_ps} {
        set why [format "input setup %.1f ps against a gain of %.1f ps at level %d" $in_setup $gain_slow $level]
        break
      }
      # Endpoints whose hold would fall under the margin: all may be left to the hold repair,
      # or the level is refused
      set lacking 0
      set refused ""
      foreach item $holds {
        lassign $item hold end_name
        set lack [expr {$gain_fast + $margin_ps - $hold}]
        if {$lack <= 0} {
          continue
        }
        set setup [get_property [sta::find_pin $end_name] slack_max]
        if {$pad_ratio <= 0 || ![string is double -strict $setup] || $setup < $pad_ratio * $lack + $pad_guard_ps} {
          set refused [format "hold %.1f ps at %s (setup %s ps) against a gain of %.1f ps at level %d" $hold $end_name \
            $setup $gain_fast $level]
          break
        }
        incr lacking
      }
      if {$refused eq "" && $lacking > $max_pads} {
        set refused [format "%d endpoints would be left to the hold repair at level %d" $lacking $level]
      }
      if {$refused ne ""} {
        set why $refused
        break
      }
      set chosen $parent
      set chosen_info [list $level $gain_slow $gain_fast $lacking]
      if {$gain_slow >= $need} {
        break
      }
      set net $parent
    }
    if {$chosen eq ""} {
      puts [format "eco: %s (%.1f ps to %s) kept its clock: %s" $name $slack $end $why]
      continue
    }
    lassign $chosen_info level gain_slow gain_fast lacking
    puts [format "eco: %s (%.1f ps to %s): clock from %s, %d level(s) up, %.1f ps earlier at SS and %.1f at FF (need %.1f; input setup %.1f ps, worst hold to another instance %s), %d endpoints left to the hold repair" \
      $name $slack $end [$chosen getName] $level $gain_slow $gain_fast $need $in_setup \
      [expr {[llength $holds] ? [format "%.1f ps at %s" {*}[lindex [lsort -real -index 0 $holds] 0]] : "none"}] $lacking]
    lappend plans [list $clock_iterm $chosen]
  }
  foreach plan $plans {
    lassign $plan clock_iterm parent
    $clock_iterm disconnect
    $clock_iterm connect $parent
  }
  puts "eco: [llength $plans] registers clocked from a net above their leaf"
  return [llength $plans]
}

# Guide cells of a routed net: a dict "ix,iy" -> 1 over the global route's guides, in cells
# of pitch (database units), layers merged
proc ::spg_guide_cells {net pitch} {
  set cells [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set x [expr {[$box xMin] / $pitch}]} {$x * $pitch < [$box xMax]} {incr x} {
      for {set y [expr {[$box yMin] / $pitch}]} {$y * $pitch < [$box yMax]} {incr y} {
        dict set cells "$x,$y" 1
      }
    }
  }
  return $cells
}

# Distances, in cells, from a cell over a set of guide cells (4-neighbours)
proc ::spg_guide_distances {cells from} {
  set dist [dict create $from 0]
  set todo [list $from]
  while {[llength $todo] > 0} {
    set next {}
    foreach cell $todo {
      lassign [split $cell ,] x y
      set d [expr {[dict get $dist $cell] + 1}]
      foreach n [list "[expr {$x + 1}],$y" "[expr {$x - 1}],$y" "$x,[expr {$y + 1}]" "$x,[expr {$y - 1}]"] {
        if {[dict exists $cells $n] && ![dict exists $dist $n]} {
          dict set dist $n $d
          lappend next $n
        }
      }
    }
    set todo $next
  }
  return $dist
}

# The guide cell nearest to a point (database units)
proc ::spg_nearest_cell {cells pitch x y} {
  set best ""
  set best_d ""
  foreach cell [dict keys $cells] {
    lassign [split $cell ,] cx cy
    set d [expr {abs(($cx + 0.5) * $pitch - $x) + abs(($cy + 0.5) * $pitch - $y)}]
    if {$best eq "" || $d < $best_d} {
      set best $cell
      set best_d $d
    }
  }
  return $best
}

# A buffer on the routed path of each critical net over the sign-off limit of slew (round 8 on)
# The nets of critical paths keep their wires (::spg_critical_nets), so that the slew repairs
# leave them: on the route of run eco-16, 41 pins on 23 such nets had over 250 ps of slew at
# SS at sign-off (up to 457 ps), on wires of 28 to 52 fF over pin spans of 53 to 131 um,
# whose resistance makes most of the slew. In round 4 the electrical repair split one such
# net with two buffers at places of its own choosing, and the reroute made its path 61 ps
# slower at sign-off (run eco-13). Here each net in kept (timer nets) with a load over
# limit_ps whose worst path keeps min_slack_ps of setup slack gets one buffer_cell, placed on
# its old route: on the guide cell from which the farthest of its pins, counted along the
# guide cells of the global route, is nearest. The buffer drives the loads that lie nearer
# to it than to the driver along the guides; the others stay on the driver. Returns a list
# of {buffer net-before slack-before} for ::spg_keep_critical_splits.
proc ::spg_split_critical_slew {limit_ps min_slack_ps buffer_cell prefix kept} {
  set block [ord::get_db_block]
  set open [dict create]
  foreach sta_net $kept {
    dict set open [::spg_plain_name [get_full_name $sta_net]] 1
  }
  # The slews are read after the timing is brought up to date: a change of case analysis
  # (test_mode) just before leaves them stale (the first form of round 8 read none over the
  # limit here)
  report_worst_slack -max -digits 1
  set slow [::spg_slow_signal_pins $limit_ps]
  puts "eco: [dict size $slow] signal nets with a load over $limit_ps ps"
  set splits {}
  set count 0
  dict for {net_name pins} $slow {
    if {![dict exists $open [::spg_plain_name $net_name]]} {
      continue
    }
    set net [$block findNet $net_name]
    set driver [::spg_driver_iterm $net]
    if {$driver eq ""} {
      puts "eco: critical net $net_name over $limit_ps ps left: no driving cell"
      continue
    }
    set slack [get_property [::spg_sta_pin $driver] slack_max]
    if {![string is double -strict $slack] || $slack < $min_slack_ps} {
      puts [format "eco: critical net %s over %.0f ps left: %s ps of setup slack" $net_name $limit_ps $slack]
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      puts "eco: critical net $net_name over $limit_ps ps left: it reaches a port"
      continue
    }
    # The guides' cell size: the smaller side of the smallest guide
    set pitch ""
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set side [expr {min([$box dx], [$box dy])}]
      if {$pitch eq "" || $side < $pitch} {
        set pitch $side
      }
    }
    if {$pitch eq "" || $pitch <= 0} {
      puts "eco: critical net $net_name over $limit_ps ps left: no route guides"
      continue
    }
    set cells [::spg_guide_cells $net $pitch]
    if {[dict size $cells] == 0} {
      puts "eco: critical net $net_name over $limit_ps ps left: no route guides"
      continue
    }
    # Guide distances from each pin's cell
    set terms [list $driver]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend terms $iterm
      }
    }
    set dists {}
    set term_cells {}
    foreach iterm $terms {
      lassign [lrange [$iterm getAvgXY] 1 2] px py
      set cell [::spg_nearest_cell $cells $pitch $px $py]
      lappend term_cells $cell
      lappend dists [::spg_guide_distances $cells $cell]
    }
    # The centre: the cell whose farthest pin is nearest, all pins reached
    set centre ""
    set centre_far ""
    set centre_sum ""
    foreach cell [dict keys $cells] {
      set far 0
      set sum 0
      set ok 1
      foreach d $dists {
        if {![dict exists $d $cell]} {
          set ok 0
          break
        }
        set v [dict get $d $cell]
        set far [expr {max($far, $v)}]
        incr sum $v
      }
      if {!$ok} {
        continue
      }
      if {$centre eq "" || $far < $centre_far || ($far == $centre_far && $sum < $centre_sum)} {
        set centre $cell
        set centre_far $far
        set centre_sum $sum
      }
    }
    if {$centre eq ""} {
      puts "eco: critical net $net_name over $limit_ps ps left: its guides do not join its pins"
      continue
    }
    # The buffer's loads: those nearer to the centre than to the driver along the guides
    set loads {}
    set driver_cell [lindex $term_cells 0]
    for {set i 1} {$i < [llength $terms]} {incr i} {
      set d [lindex $dists $i]
      if {[dict get $d $centre] < [dict get $d $driver_cell]} {
        lappend loads [::spg_sta_pin [lindex $terms $i]]
      }
    }
    if {[llength $loads] == 0} {
      puts "eco: critical net $net_name over $limit_ps ps left: no load beyond the route's centre"
      continue
    }
    lassign [split $centre ,] cx cy
    set mx [expr {($cx + 0.5) * $pitch / 1000.0}]
    set my [expr {($cy + 0.5) * $pitch / 1000.0}]
    incr count
    set buffer ${prefix}_$count
    insert_buffer -net [get_nets -of_objects [::spg_sta_pin $driver]] -load_pins $loads -buffer_cell $buffer_cell \
      -location [list $mx $my] -buffer_name $buffer -net_name ${prefix}_net_$count
    # insert_buffer appends a number to the names that it is given: the buffer is found as
    # the new driver of a load
    set buffer [[[::spg_driver_iterm [[sta::sta_to_db_pin [lindex $loads 0]] getNet]] getInst] getName]
    lappend splits [list $buffer $net_name $slack]
    puts [format "eco: critical net %s (%d of %d loads, %d over %.0f ps, %.1f ps of setup slack) given a buffer on its route at %.1f %.1f, %d guide cells from its farthest pin" \
      $net_name [llength $loads] [expr {[llength $terms] - 1}] [llength $pins] $limit_ps $slack $mx $my $centre_far]
  }
  puts "eco: $count critical slow nets given a buffer on their route"
  return $splits
}

# The critical splits of ::spg_split_critical_slew whose worst path, on the timing now, has
# less setup slack than both keep_slack_ps and its slack before the split get their old form
# again: the buffer's loads go back to the driver's net, and the buffer and its net are
# removed. Returns the number of splits undone.
proc ::spg_keep_critical_splits {splits keep_slack_ps} {
  set block [ord::get_db_block]
  set undone 0
  foreach split $splits {
    lassign $split buffer net_name before
    set inst [$block findInst $buffer]
    if {$inst eq "NULL"} {
      error "eco: the critical split's buffer $buffer is not in the database"
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set driver [::spg_driver_iterm $in_net]
    set after 1e6
    foreach pin [list [::spg_sta_pin $driver] [::spg_sta_pin [$inst findITerm Y]]] {
      set s [get_property $pin slack_max]
      if {[string is double -strict $s] && $s < $after} {
        set after $s
      }
    }
    if {$after >= min($keep_slack_ps, $before)} {
      puts [format "eco: critical split %s of %s kept: %.1f ps of setup slack, %.1f before" $buffer $net_name $after $before]
      continue
    }
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr undone
    puts [format "eco: critical split %s of %s undone: %.1f ps of setup slack, %.1f before" $buffer $net_name $after $before]
  }
  puts "eco: [expr {[llength $splits] - $undone}] critical splits kept, $undone undone"
  return $undone
}
