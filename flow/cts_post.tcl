# After the clock tree: macros back on the tree, constraints read again, then repair
#
# ORFS sources this file inside a procedure, so shared state is named with '::'.

# Nets of one clock tree that drive registers, found from its root net through the
# buffers that the tree builder placed
proc ::spg_register_leaves {root} {
  set leaves {}
  set todo [list $root]
  set seen [dict create]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUFx* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      } elseif {[string match {*DFF*} $master] || [string match {SDF*} $master]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Location of a net's driver
proc ::spg_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  return {}
}

# Hang each macro clock pin on the nearest register leaf of the tree it was taken from
set block [ord::get_db_block]
set hung 0
set ::spg_macro_buffers 0
foreach entry $::spg_macro_clock_pins {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    error "cts_post: clock net $net_name of $inst_name/$pin is gone"
  }
  lassign [lrange [$iterm getAvgXY] 1 2] px py
  set best ""
  set best_distance 0
  foreach leaf [::spg_register_leaves $root] {
    set xy [::spg_driver_xy $leaf]
    if {$xy eq ""} {
      continue
    }
    set distance [expr {abs([lindex $xy 0] - $px) + abs([lindex $xy 1] - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    # No register shares this clock: the macro goes back on its own net.
    set best $root
    set best_distance -1
  }
  if {$best_distance > 20000} {
    # A far leaf would give the macro a long wire of its own. It gets a leaf buffer beside
    # its pin instead, driven from the same net as the nearest leaf buffer.
    set leaf_driver ""
    foreach other [$best getITerms] {
      if {[$other isOutputSignal]} {
        set leaf_driver [$other getInst]
      }
    }
    # On the core tree, drive it from the net two levels above the leaf, so that its own
    # stage and the longer wire to the pin take the place of the leaf level. The other trees
    # are two levels shallower, and there the net two levels up clocked the lane FIFO macros
    # 27 ps before the first tx register.
    set parent [[$leaf_driver findITerm A] getNet]
    set upper [$parent getFirstOutput]
    if {[string match clk_trunk_core_* $net_name] && $upper ne "NULL"
        && [string match BUFx* [[[$upper getInst] getMaster] getName]]} {
      set parent [[[$upper getInst] findITerm A] getNet]
    }
    incr ::spg_macro_buffers
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_macro_$::spg_macro_buffers]
    set net [odb::dbNet_create $block clknet_macro_$::spg_macro_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    # 3 um out from the pin edge, on the side away from the macro's middle
    set box [$inst getBBox]
    set outward [expr {$px < ([$box xMin] + [$box xMax]) / 2 ? -3000 : 3000}]
    $buffer setLocation [expr {int($px) + $outward}] [expr {int($py)}]
    $buffer setPlacementStatus PLACED
    set best $net
  }
  $iterm connect $best
  incr hung
  puts [format "cts_post: %-55s %-4s on %-40s %7.1f um from the nearest leaf" \
    $inst_name $pin [$best getName] [expr {$best_distance / 1000.0}]]
}
global_connect
if {$hung != [llength $::spg_macro_clock_pins] || $hung == 0} {
  error "cts_post: $hung of [llength $::spg_macro_clock_pins] macro clock pins connected"
}

# Put the root clock gates back on their nets, ahead of the trees
foreach entry $::spg_root_gates {
  lassign $entry clock_pin net_name
  set root [[ord::get_db_block] findNet $net_name]
  if {$root eq "NULL"} {
    error "cts_post: root net $net_name of [[$clock_pin getInst] getName] is gone"
  }
  set leaf [$clock_pin getNet]
  set from [expr {$leaf eq "NULL" ? "no net" : [$leaf getName]}]
  $clock_pin disconnect
  $clock_pin connect $root
  puts "cts_post: [[$clock_pin getInst] getName]/CLK moved from $from to $net_name"
}

# Split leaf nets over the fanout limit of 32
# The tree builder picks its own leaf clusters, and two tx leaves of run clean-3 drove 35
# and 34 registers. A twin of the leaf buffer, driven from the same net, takes the sinks
# east of the middle and stands at their centre, so both halves keep the leaf's latency.
set leaf_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && [string match clkbuf_leaf_* [[$driver getInst] getName]]} {
    lappend leaf_nets $net
  }
}
set split 0
foreach net $leaf_nets {
  set driver [$net getFirstOutput]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [list [lindex [$iterm getAvgXY] 1] $iterm]
    }
  }
  if {[llength $sinks] <= 32} {
    continue
  }
  set sinks [lsort -integer -index 0 $sinks]
  set east [lrange $sinks [expr {[llength $sinks] / 2}] end]
  set leaf [$driver getInst]
  set twin [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_split]
  set twin_net [odb::dbNet_create $block [$net getName]_split]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$leaf findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  set x_sum 0
  set y_sum 0
  foreach entry $east {
    set iterm [lindex $entry 1]
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    incr x_sum [expr {int($x)}]
    incr y_sum [expr {int($y)}]
    $iterm disconnect
    $iterm connect $twin_net
  }
  $twin setLocation [expr {$x_sum / [llength $east]}] [expr {$y_sum / [llength $east]}]
  $twin setPlacementStatus PLACED
  incr split
  puts "cts_post: [$net getName] split, [llength $east] of [llength $sinks] sinks to [$twin_net getName]"
}
puts "cts_post: $split leaf nets split"

# Constraints with the tree built: port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
source $::env(SPG_CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold repair at both corners, then legal placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
