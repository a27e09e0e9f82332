# Clock cells beside their clock pins

# The placer sees no pull on a clock gate or mux whose output is a clock net, so it leaves
# them anywhere in the core, and the tree then starts with a long unbuffered wire. Each
# domain's gate, mux and select inverter is moved next to its clock pin here, and the
# detailed placer makes the rows legal around them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Instances whose names match one of the patterns, in the order of the patterns
proc clock_cell_group {block patterns} {
  set found {}
  foreach pattern $patterns {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && [lsearch -exact $found $inst] < 0} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Place a group in one row from a point, one site apart, rounded down to the site grid
proc clock_cell_row {insts x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set y [expr {[$core yMin] + int(($y - [$core yMin]) / $row_height) * $row_height}]
  set x [expr {[$core xMin] + int(($x - [$core xMin]) / $site_width) * $site_width}]
  foreach inst $insts {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "clock cells: %-50s at %8.3f %8.3f" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    set x [expr {$x + [[$inst getMaster] getWidth] + $site_width}]
  }
}

# Location of a port's pin
proc clock_pin_xy {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Divider and the AXI clock's path from it to the gate
# Walk back from the gate through the inverter (the scan flop has only QN) and any buffers
# that timing-driven placement added.
set divider [clock_cell_group $block {u_clock_reset.divider_q*}]
if {[llength $divider] != 1} {
  error "clock cells: expected one divider register, found [llength $divider]"
}
set axi_clock_pin [[$block findInst u_clock_reset.u_axi_gate.u_cell] findITerm CLK]
set chain_nets {}
set chain_cells {}
set chain_pins [list $axi_clock_pin]
set pin $axi_clock_pin
while {1} {
  set net [$pin getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "clock cells: [$net getName] has no driver"
  }
  lappend chain_nets $net
  set inst [$driver getInst]
  if {$inst eq $divider} {
    break
  }
  if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {INV*} [[$inst getMaster] getName]]} {
    error "clock cells: [$inst getName] between the divider and the AXI clock gate is no buffer or inverter"
  }
  set chain_cells [linsert $chain_cells 0 $inst]
  set pin [$inst findITerm A]
  lappend chain_pins $pin
}

# Core and AXI clocks beside core_clk on the west edge
lassign [clock_pin_xy $block core_clk] x y
set core_cells [clock_cell_group $block {u_clock_reset.u_core_occ.u_gate.* u_clock_reset.u_core_occ.u_mux.*}]
set axi_cells [clock_cell_group $block {u_clock_reset.u_axi_gate.* u_clock_reset.u_axi_mux.*}]
if {[llength $core_cells] < 3 || [llength $axi_cells] < 3} {
  error "clock cells: core or AXI clock cells not found"
}
clock_cell_row [concat $core_cells [list $divider] $chain_cells] [expr {[$core xMin] + 2000}] $y
clock_cell_row $axi_cells [expr {[$core xMin] + 2000}] [expr {$y + $row_height}]

# Transmit and receive clocks beside their pins on the south edge
foreach {port patterns} {
  tx_clk {u_clock_reset.u_tx_occ.u_gate.* u_clock_reset.u_tx_occ.u_mux.*}
  rx_clk {u_clock_reset.u_rx_gate.* u_clock_reset.u_rx_mux.*}
} {
  lassign [clock_pin_xy $block $port] x y
  set cells [clock_cell_group $block $patterns]
  if {[llength $cells] < 3} {
    error "clock cells: $port cells not found"
  }
  set offset [expr {$port eq "tx_clk" ? 1 : 2}]
  clock_cell_row $cells [expr {$x - 3000}] [expr {[$core yMin] + $offset * $row_height}]
}

# Keep the AXI clock's source path free of data loads
# The divider also feeds the phase logic and its scan successor across the core. Those
# loads move behind buffers of their own, and the path's nets are kept from the resizer, so
# that neither wire repair nor hold repair puts cells in the AXI clock's source path.
set count 0
foreach net $chain_nets {
  set data_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [lsearch -exact $chain_pins $iterm] < 0} {
      lappend data_loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  if {[llength $data_loads] == 0} {
    continue
  }
  set sta_loads {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set name [get_full_name $pin]
    foreach load $data_loads {
      lassign $load inst term
      if {[string map {"\\" ""} [$inst getName]] eq [get_full_name [$pin instance]] && [get_name [$pin port]] eq $term} {
        lappend sta_loads $pin
      }
    }
  }
  if {[llength $sta_loads] != [llength $data_loads]} {
    error "clock cells: found [llength $sta_loads] of the [llength $data_loads] data loads of [$net getName]"
  }
  lassign [[lindex $chain_cells 0] getLocation] x y
  incr count
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $sta_loads \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name axi_source_split_$count -net_name axi_source_split_net_$count
  puts "clock cells: [llength $sta_loads] data loads of [$net getName] moved behind axi_source_split_$count"
}
foreach net $chain_nets {
  $net setDoNotTouch 1
}
puts "clock cells: [llength $chain_nets] nets from the divider to the AXI clock gate kept from the resizer"
