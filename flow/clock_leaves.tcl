# Clock leaf split

# Give the far sinks of each slow clock leaf buffers of their own
# A leaf whose register clock pins are over the limit keeps the sinks within the radius of
# its buffer. The others are grouped, farthest first, with every sink within the radius of
# the group's first, and each group gets a twin of the leaf buffer at its centre, driven
# from the leaf buffer's input net. The twins and their nets take the leaf's names with the
# tag and the group's number. A split into halves by position can leave the far half on the
# buffer, where the buffer stands at one end of the leaf.
proc ::spg_split_slow_leaves {limit radius tag} {
  set block [ord::get_db_block]
  set radius_dbu [expr {int($radius * [$block getDbUnitsPerMicron])}]
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUFx16f* [[[$driver getInst] getMaster] getName]]} {
      dict set leaves [$net getName] $net
    }
  }

  set twins 0
  dict for {name net} $leaves {
    set leaf [[$net getFirstOutput] getInst]
    lassign [lrange [[$net getFirstOutput] getAvgXY] 1 2] driver_x driver_y

    # Collect the sinks beyond the radius, farthest first
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $radius_dbu} {
        lappend far [list $distance $x $y $iterm]
      }
    }
    set far [lsort -integer -decreasing -index 0 $far]

    # Group them and move each group to a twin at its centre
    set group_number 0
    while {[llength $far] > 0} {
      lassign [lindex $far 0] distance first_x first_y
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry distance x y iterm
        if {abs($x - $first_x) + abs($y - $first_y) <= $radius_dbu} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      incr group_number
      set suffix ${tag}$group_number
      set twin [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]$suffix]
      set twin_net [odb::dbNet_create $block ${name}$suffix]
      $twin_net setSigType CLOCK
      [$twin findITerm A] connect [[$leaf findITerm A] getNet]
      [$twin findITerm Y] connect $twin_net
      set x_sum 0
      set y_sum 0
      foreach entry $group {
        lassign $entry distance x y iterm
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        $iterm disconnect
        $iterm connect $twin_net
      }
      $twin setLocation [expr {int($x_sum / [llength $group])}] [expr {int($y_sum / [llength $group])}]
      $twin setPlacementStatus PLACED
      puts [format "clock leaves: %s, %d sinks to %s" $name [llength $group] [$twin_net getName]]
      incr twins
    }
  }
  return $twins
}
