# Before the clock tree

# Read the project's wire estimates
source [file join [file dirname [info script]] set_rc.tcl]

# Upsize the clock gates and muxes at the roots
# The RTL instantiates the smallest RVT cells. At SS the mux then took 65 ps to drive the
# wire to the tree's root, so each gate and mux becomes its SLVT twin, the gates one size up.
set block [ord::get_db_block]
set upsized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_clock_reset.* $name] || ![string match *.u_cell $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set twin [dict get {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_SL AO22x2_ASAP7_75t_R AO22x2_ASAP7_75t_SL} $master]
  $inst swapMaster [[ord::get_db] findMaster $twin]
  incr upsized
}
puts "cts_pre: $upsized root clock cells upsized"
if {$upsized != 8} {
  error "cts_pre: expected 8 root clock cells (four gates, four muxes)"
}

# Place the upsized cells in their rows again, and legalize them
# Held without legalization, the ten root cells of run clean-1 kept spots and orientations
# whose supply pins reached no rail (PSM-0069 in the final report).
source [file join [file dirname [info script]] clock_cells.tcl]
detailed_placement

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

# Build a trunk from each domain's mux to the middle of its registers
# The tree builder starts its H-tree in the middle of the sinks and joins the mux to it with
# one unbuffered wire, which repair then buffered with small cells (90 ps from the west pin
# to the core's root). A chain of SLVT BUFx16f at most 50 um apart carries the clock there
# instead, at about 25 ps a step at SS (a BUFx24 step of 60 um took 34 ps). The first
# stands at the mux, and the last drives the tree builder's root buffer one step away. The
# tree builder builds trees on the trunks' last nets only (-clk_nets below).
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set trunk_step 50000
set ::spg_tree_nets {}

proc ::spg_build_trunk {name source loads target_x target_y master step} {
  set block [ord::get_db_block]
  lassign [lrange [$source getAvgXY] 1 2] start_x start_y
  set across [expr {abs($target_x - $start_x)}]
  set distance [expr {$across + abs($target_y - $start_y)}]
  set count [expr {max(1, int(ceil(double($distance) / $step)))}]
  set net [$source getNet]
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$index * double($distance) / $count}]
    if {$along <= $across} {
      set x [expr {int($start_x + ($target_x > $start_x ? 1 : -1) * $along)}]
      set y [expr {int($start_y)}]
    } else {
      set x $target_x
      set y [expr {int($start_y + ($target_y > $start_y ? 1 : -1) * ($along - $across))}]
    }
    # The buffer and its net take different names: an extraction's internal node net:index
    # of a net that shares an instance's name reads as that instance's pin.
    set buffer [odb::dbInst_create $block $master clkbuf_trunk_${name}_$index]
    set trunk_net [odb::dbNet_create $block clk_trunk_${name}_$index]
    $trunk_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $trunk_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $trunk_net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::spg_tree_nets [$net getName]
  puts [format "cts_pre: %-4s trunk of %d buffers over %.1f um to %.1f %.1f for %d loads" $name $count \
    [expr {$distance / 1000.0}] [expr {$target_x / 1000.0}] [expr {$target_y / 1000.0}] [llength $loads]]
}

foreach {mux domain} {
  u_clock_reset.u_core_occ.u_mux.u_cell core
  u_clock_reset.u_axi_mux.u_cell axi
  u_clock_reset.u_tx_occ.u_mux.u_cell tx
  u_clock_reset.u_rx_mux.u_cell rx
} {
  set output [[$block findInst $mux] findITerm Y]

  # Take the span of the loads; the AXI gate stays on the core mux
  set loads {}
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match u_clock_reset.u_*_gate.u_cell [[$iterm getInst] getName]]} continue
    lappend loads $iterm
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  ::spg_build_trunk $domain $output $loads [expr {int(($x_min + $x_max) / 2)}] [expr {int(($y_min + $y_max) / 2)}] \
    $trunk_master $trunk_step
}

# Give the OCC control registers on each port net a trunk of their own
# They only enable the gates at the roots. Within one clock the tree builder balances their
# small tree against the domain's tree, which took them to 410 ps behind delay buffers.
foreach port {core_clk tx_clk rx_clk} {
  set port_net [[$block findBTerm $port] getNet]
  set loads {}
  set source ""
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach iterm [$port_net getITerms] {
    if {[string match u_clock_reset.u_*.u_cell [[$iterm getInst] getName]]} {
      set source $iterm
      continue
    }
    lappend loads $iterm
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  if {$source eq "" || [llength $loads] == 0} {
    error "cts_pre: $port drives no gate or no control register"
  }
  ::spg_build_trunk ${port}_control $source $loads [expr {int(($x_min + $x_max) / 2)}] \
    [expr {int(($y_min + $y_max) / 2)}] $trunk_master $trunk_step
}

# Carry scan_clk to the tx and rx muxes on a trunk of its own
# The core and AXI muxes stand beside the scan_clk pin and stay on the port's net. Balanced
# in one tree with the south muxes, they had taken 80 ps more than they need in shift.
set scan_net [[$block findBTerm scan_clk] getNet]
set south {}
set x_sum 0
set y_sum 0
foreach iterm [$scan_net getITerms] {
  if {[string match u_clock_reset.u_tx_occ.u_mux.u_cell [[$iterm getInst] getName]]
      || [string match u_clock_reset.u_rx_mux.u_cell [[$iterm getInst] getName]]} {
    lappend south $iterm
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    incr x_sum $x
    incr y_sum $y
  }
}
if {[llength $south] != 2} {
  error "cts_pre: scan_clk reaches [llength $south] of the two south clock muxes"
}
set scan_source ""
foreach iterm [$scan_net getITerms] {
  if {[string match u_clock_reset.u_core_occ.u_mux.u_cell [[$iterm getInst] getName]]} {
    set scan_source $iterm
  }
}
if {$scan_source eq ""} {
  error "cts_pre: scan_clk does not reach the core clock mux"
}
::spg_build_trunk scan $scan_source $south [expr {$x_sum / 2}] [expr {$y_sum / 2}] $trunk_master $trunk_step

# Build trees on the trunks' last nets only
# The scan trunk ends at the two muxes side by side and needs no tree. Other nets with two
# or more sinks, such as scan_clk's net at its pin, would get a tree of their own.
set ::spg_tree_nets [lsearch -all -inline -not $::spg_tree_nets clk_trunk_scan_*]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$::spg_tree_nets}"
puts "cts_pre: trees on [join $::spg_tree_nets {, }]"
global_connect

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

# Take the AXI gate off the core mux while the tree is built
# Left on, it makes the mux net a two-sink tree, and the tree builder put two buffers
# (45 ps at SS) between the mux and the core trunk. axi_clk is defined on the gate's output,
# so the tree builder still finds the AXI tree.
[[[ord::get_db_block] findInst u_clock_reset.u_axi_gate.u_cell] findITerm CLK] disconnect
