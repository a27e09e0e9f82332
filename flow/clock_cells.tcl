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

  # Take the row's orientation, so that the cells' rails meet the row's
  # Placed again at the clock-tree stage, after detailed placement, the cells kept R0 in
  # flipped rows and their supply pins missed the rails (PSM-0069 on run clean-1).
  set orient R0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      set orient [$row getOrient]
      break
    }
  }
  foreach inst $insts {
    $inst setOrient $orient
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

# Core and AXI clocks beside core_clk on the west edge
lassign [clock_pin_xy $block core_clk] x y
set core_cells [clock_cell_group $block {u_clock_reset.u_core_occ.u_gate.* u_clock_reset.u_core_occ.u_mux.*}]
set axi_cells [clock_cell_group $block {u_clock_reset.u_axi_gate.* u_clock_reset.u_axi_mux.*}]
if {[llength $core_cells] < 3 || [llength $axi_cells] < 3} {
  error "clock cells: core or AXI clock cells not found"
}
clock_cell_row $core_cells [expr {[$core xMin] + 2000}] $y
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
