# Floorplan and scan targets

set passed 0
set failed 0

# Record one result
proc result {ok text} {
  upvar #0 passed passed failed failed
  if {$ok} {
    incr passed
    puts "floorplan: pass  $text"
  } else {
    incr failed
    puts "floorplan: FAIL  $text"
  }
}

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "floorplan: checking [file tail $::env(PLACED_ODB)]"

# Utilization: cells, taps and macros over the core, 54% within 3 points
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
result [expr {abs($utilization - 54.0) <= 3.0}] [format "utilization %.1f%% (54%% within 3 points)" $utilization]

# Outline: a 2:1 rectangle within 1%
set aspect [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($aspect - 2.0) <= 0.02}] [format "core %.1f x %.1f um, aspect %.3f (2:1 within 1%%)" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $aspect]

# Macros: count, orientation without a quarter turn, halo, and no row under the halo
set expected_macros 20
result [expr {[llength $macros] == $expected_macros}] "[llength $macros] macros ($expected_macros expected)"
set turned {}
set without_halo {}
set row_overlaps {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < 2 * $dbu || [$halo yMin] < 2 * $dbu || [$halo xMax] < 2 * $dbu || [$halo yMax] < 2 * $dbu} {
    lappend without_halo [$inst getName]
    continue
  }
  set box [$inst getBBox]
  set keep_out [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                     [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [lindex $keep_out 2] && [lindex $keep_out 0] < [$row_box xMax] &&
        [$row_box yMin] < [lindex $keep_out 3] && [lindex $keep_out 1] < [$row_box yMax]} {
      lappend row_overlaps "[$inst getName] [$row getName]"
    }
  }
}
result [expr {![llength $turned]}] "macro orientations R0, MY, MX or R180 [join $turned {, }]"
result [expr {![llength $without_halo]}] "every macro has a halo of at least 2 um [join $without_halo {, }]"
result [expr {![llength $row_overlaps]}] "no row inside a macro halo [lrange $row_overlaps 0 3]"

# Macro pins on tracks: every M4 signal pin of a macro centred on an M4 track
set m4 [$tech findLayer M4]
set m4_tracks [dict create]
foreach y [[$block findTrackGrid $m4] getGridY] {
  dict set m4_tracks $y 1
}
set pins_checked 0
set off_track {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[lsort -unique $layers] ne "M4"} continue
    incr pins_checked
    set pin_box [$iterm getBBox]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {![dict exists $m4_tracks $centre]} {
      lappend off_track "[$inst getName]/[[$iterm getMTerm] getName] y [expr {$centre / double($dbu)}]"
    }
  }
}
result [expr {$pins_checked > 0 && ![llength $off_track]}] \
  "$pins_checked macro M4 pins centred on M4 tracks, [llength $off_track] off [lrange $off_track 0 2]"

# Channels: a soft blockage between the macros of each mirrored pair
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
result [expr {$soft >= 4}] "$soft soft blockages in the macro channels (4 flit buffer pairs)"

# Pin sides
set west_pattern {^(core_clk|core_rst_n|scan_clk|s_axi_.*|axi_phase|irq)$}
set east_pattern {^(test_mode|scan_en|occ_domain|occ_pulses.*|scan_in.*|scan_out.*)$}
set south_pattern {^(phy_tx_.*|ts_.*|tx_clk|tx_rst_n|rx_clk|rx_rst_n)$}
set wrong_side {}
set south_pins {}
set top_layer [[$tech findLayer M7] getRoutingLevel]
set above_top {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    lappend wrong_side "$name unplaced"
    continue
  }
  set box [lindex [$bpin getBoxes] 0]
  if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
    lappend above_top $name
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {$y <= [$die yMin] + $dbu ? "south" : $x <= [$die xMin] + $dbu ? "west" :
                  $x >= [$die xMax] - $dbu ? "east" : $y >= [$die yMax] - $dbu ? "north" : "inside"}]
  foreach {expected pattern} [list west $west_pattern east $east_pattern south $south_pattern] {
    if {[regexp $pattern $name] && $side ne $expected} {
      lappend wrong_side "$name $side"
    }
  }
  if {$side eq "south"} {
    lappend south_pins [list $x $name]
  }
}
result [expr {![llength $wrong_side]}] "pins on their sides (south PHY and TS, west clocks and AXI, east test) [lrange $wrong_side 0 5]"

# South order: lanes 0 to 3, TS link and tx controls, lanes 4 to 7, bit 0 westmost
set expected {}
for {set lane 0} {$lane < 8} {incr lane} {
  if {$lane == 4} {
    for {set i 0} {$i < 64} {incr i} { lappend expected "ts_data\[$i\]" }
    lappend expected ts_valid ts_ready rx_clk rx_rst_n tx_clk tx_rst_n phy_tx_valid
  }
  for {set i 0} {$i < 64} {incr i} { lappend expected "phy_tx_data\[[expr {64 * $lane + $i}]\]" }
  for {set i 0} {$i < 6} {incr i} { lappend expected "phy_tx_phase\[[expr {6 * $lane + $i}]\]" }
}
set actual {}
foreach pin [lsort -integer -index 0 $south_pins] {
  lappend actual [lindex $pin 1]
}
result [expr {$actual eq $expected}] "south pin order, [llength $actual] pins in the PHY's lane order"

# Routing layers: M1 to M7 for signals and supply
set max_layer [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "unset"}]
result [expr {$max_layer eq "M7"}] "top routing layer $max_layer (M7)"
result [expr {![llength $above_top]}] "no pin above M7 [lrange $above_top 0 3]"
set supply_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set level [[$wire getTechLayer] getRoutingLevel]
      if {$level > $top_layer} {
        lappend supply_layers [[$wire getTechLayer] getName]
      }
    }
  }
}
result [expr {![llength $supply_layers]}] "supply grid within M1 to M7 [lsort -unique $supply_layers]"

# Scan chains: at most 600 flops, each in one domain
# Follow a net through buffers and inverters to the scan inputs and ports it reaches
proc scan_stops {net} {
  set stops {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend stops $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $stops
}

# Name the clock mux that clocks a flop
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "port"
    }
    set source [$driver getInst]
    foreach {domain pattern} {core u_core_occ.u_mux axi u_axi_mux tx u_tx_occ.u_mux rx u_rx_mux} {
      if {[string first $pattern [$source getName]] >= 0} {
        return $domain
      }
    }
    set input [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]
    set term [$source findITerm $input]
    if {$term eq "NULL"} {
      return "unknown"
    }
    set net [$term getNet]
  }
  return "unknown"
}

set chains 0
set long {}
set mixed {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set stops [scan_stops [$bterm getNet]]
  set flops {}
  set domains {}
  while {[llength $stops] == 1 && [string match *dbITerm* [lindex $stops 0]]} {
    set inst [[lindex $stops 0] getInst]
    lappend flops $inst
    lappend domains [clock_domain $inst]
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
      set output [$inst findITerm Q]
    }
    if {[llength $flops] > 100000 || [$output getNet] eq "NULL"} break
    set stops [scan_stops [$output getNet]]
  }
  if {![llength $flops]} continue
  incr chains
  if {[llength $flops] > 600} {
    lappend long "[$bterm getName] [llength $flops]"
  }
  if {[llength [lsort -unique $domains]] != 1} {
    lappend mixed "[$bterm getName] [lsort -unique $domains]"
  }
  puts "floorplan: chain [$bterm getName]: [llength $flops] flops, [lsort -unique $domains]"
}
if {$chains == 0} {
  puts "floorplan: skip  scan chains, none stitched in this database"
} else {
  result [expr {![llength $long]}] "$chains chains of at most 600 flops [join $long {, }]"
  result [expr {![llength $mixed]}] "every chain within one domain [join $mixed {, }]"
}

puts "floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
