# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Name the flops that stay out of the chains
set first_stage_pattern {(^|[./])first_stage(\\?\[[0-9]+\\?\])?(\$|$)}
set occ_control_pattern {(^|[./])u_clock_reset[./](.*[./])?occ_}

proc scan_clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Sort the flops
set replaced {}
set excluded_first_stage 0
set excluded_occ 0
set unexpected {}
set misplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] } {
    continue
  }
  set name [$inst getName]
  if { [regexp $first_stage_pattern $name] } {
    incr excluded_first_stage
    continue
  }
  if { [regexp $occ_control_pattern $name] } {
    if { [scan_clock_port $inst] eq "" } {
      lappend misplaced $name
    }
    incr excluded_occ
    continue
  }
  set master_name [$master getName]
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt] } {
    lappend replaced $inst SDFHx${drive}_ASAP7_75t_$vt
  } elseif { ![string match SDFH* $master_name] } {
    lappend unexpected "$name ($master_name)"
  }
}

# Stop on flops that cannot join a chain
foreach name $misplaced {
  puts "scan_replace: OCC control flop $name is not clocked from a port"
}
if { [llength $misplaced] > 0 } {
  error "scan_replace: [llength $misplaced] OCC control flops are behind a clock mux or gate"
}
if { [llength $unexpected] > 0 } {
  foreach item [lrange $unexpected 0 19] {
    puts "scan_replace: no scan equivalent for $item"
  }
  error "scan_replace: [llength $unexpected] flops have no scan equivalent"
}

# Rebuild each flop on its scan master. odb's swapMaster refuses a master
# with extra pins, so the flop is recreated under its own name with the same
# CLK, D and QN nets. SE and SI stay open until the chains are stitched.
set counts [dict create]
foreach {inst scan_name} $replaced {
  set scan_master [$db findMaster $scan_name]
  if { $scan_master eq "NULL" } {
    error "scan_replace: master $scan_name is not loaded"
  }
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    lappend connections $pin [$iterm getNet] [$iterm getModNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set module [$inst getModule]
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if { $module ne "NULL" && ![$module isTop] } {
    $module addInst $scan_inst
  }
  foreach {pin net mod_net} $connections {
    set iterm [$scan_inst findITerm $pin]
    if { $net ne "NULL" } {
      $iterm connect $net
    }
    if { $mod_net ne "NULL" } {
      $iterm connect $mod_net
    }
  }
  if { $status ne "NONE" && $status ne "UNPLACED" } {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  $scan_inst setDoNotTouch $dont_touch
  dict incr counts $scan_name
}

# Report the replacement
dict for {scan_name count} $counts {
  puts [format "scan_replace: %6d %s" $count $scan_name]
}
puts [format "scan_replace: %6d flops replaced, %d first stages and %d OCC control flops left out" \
  [expr { [llength $replaced] / 2 }] $excluded_first_stage $excluded_occ]
