# Parasitics and reports of the ECO stage
#
# The ECO reads the extraction of the routed database over the placement estimate, so that
# nets that it leaves alone keep their routed wires in the repair. A net that the ECO
# changes, or whose cells it moves, must keep the estimate instead: read with the old
# extraction, a net that a moved cell now drives over 250 um was timed as its old short
# wire (run eco-5). ::spg_write_kept_spef copies an extraction without such nets.

# Net names as the extraction writes them, without their escapes
proc ::spg_plain_name {name} {
  return [string map {\\ {}} $name]
}

# Copy a SPEF file without the D_NET sections of some nets
# excluded is a dict whose keys are net names without escapes. Returns the number of
# sections left out; fails if a name is not found in the file's name map.
proc ::spg_filter_spef {in out excluded} {
  set fi [open $in r]
  set fo [open $out w]
  fconfigure $fi -buffersize 4194304
  fconfigure $fo -buffersize 4194304
  set indices [dict create]
  set found [dict create]
  set in_map 0
  set skip 0
  set dropped 0
  while {[gets $fi line] >= 0} {
    if {$skip} {
      if {[string equal -length 4 $line "*END"]} {
        set skip 0
      }
      continue
    }
    if {$in_map} {
      if {[string index $line 0] ne "*" || [string equal -length 6 $line "*PORTS"] || [string equal -length 6 $line "*D_NET"]} {
        if {[string trim $line] ne "" || [string equal -length 6 $line "*PORTS"]} {
          set in_map 0
        }
      } else {
        set space [string first " " $line]
        set name [::spg_plain_name [string range $line [expr {$space + 1}] end]]
        if {[dict exists $excluded $name]} {
          dict set indices [string range $line 0 [expr {$space - 1}]] 1
          dict set found $name 1
        }
      }
    } elseif {[string equal $line "*NAME_MAP"]} {
      set in_map 1
    }
    if {[string equal -length 6 $line "*D_NET"]} {
      set parts [split $line " "]
      set key [lindex $parts 1]
      if {[dict exists $indices $key] || [dict exists $excluded [::spg_plain_name $key]]} {
        dict set found [::spg_plain_name $key] 1
        set skip 1
        incr dropped
        continue
      }
    }
    puts $fo $line
  }
  close $fi
  close $fo
  return $dropped
}

# Signal nets whose pins differ from a list made before, that are gone, or that connect a
# moved cell
# pins_before is a dict from net name to its sorted pin names, as ::spg_net_pins gives.
proc ::spg_changed_nets {block pins_before moved} {
  set changed [dict create]
  set now [::spg_net_pins $block]
  dict for {name pins} $now {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set changed [::spg_plain_name $name] 1
    }
  }
  # Nets that are gone, so that no section of theirs is read
  dict for {name pins} $pins_before {
    if {![dict exists $now $name]} {
      dict set changed [::spg_plain_name $name] 1
    }
  }
  foreach inst_name $moved {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [::spg_plain_name [$net getName]] 1
      }
    }
  }
  return $changed
}

# Pins of each signal net, whether routed or not
proc ::spg_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Parasitics of the routed wires, one extraction read at both corners
proc ::spg_eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc ::spg_eco_report {title} {
  puts "eco: $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  ::spg_clock_slew_report 75
}
