# Before the clock tree: clock wires on M5, macros' clock pins off the tree builder's nets
#
# The platform estimates clock wires at the resistance of a thin layer; the tree is routed
# from M4 up, so it is estimated on M5.
set_wire_rc -clock -layer M5

# Hold the clock gates and muxes where the placement put them, beside their pins
# The tree builder otherwise moves each root driver to the middle of its sinks.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach pattern {u_clock_reset.u_*_occ.u_gate.* u_clock_reset.u_*_occ.u_mux.* u_clock_reset.u_*_gate.*
                   u_clock_reset.u_*_mux.*} {
    if {[string match $pattern [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr held
      break
    }
  }
}
puts "cts_pre: $held clock cells held in place"

# The tree builder would give the 20 macros a tree of their own, balanced apart from the
# registers. Their clock pins are taken off here and hung on the register tree after it
# is built (flow/cts_post.tcl), so that each macro is clocked with the registers around it.
set ::spg_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts_pre: [$inst getName]/$pin is not connected"
    }
    lappend ::spg_macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "cts_pre: [llength $::spg_macro_clock_pins] macro clock pins taken off their nets"
if {[llength $::spg_macro_clock_pins] != 28} {
  error "cts_pre: expected 28 macro clock pins (12 single-clock macros, 8 register files with two)"
}

# The clock gates at the roots go back on their original nets after the tree is built.
# The tree builder traces each clock through its gate, so they stay connected for it, but it
# would clock them from a leaf of the port net's small tree, or, for the AXI gate, from a
# core leaf one core tree late.
set ::spg_root_gates {}
foreach name {u_clock_reset.u_core_occ.u_gate.u_cell u_clock_reset.u_tx_occ.u_gate.u_cell u_clock_reset.u_rx_gate.u_cell
              u_clock_reset.u_axi_gate.u_cell} {
  set clock_pin [[[ord::get_db_block] findInst $name] findITerm CLK]
  lappend ::spg_root_gates [list $clock_pin [[$clock_pin getNet] getName]]
}
