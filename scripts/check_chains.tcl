# Scan chain coverage

read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
puts "chains: checking [file tail $::env(DESIGN_ODB)]"
set failures {}

# Flops that stay out of the chains, named as scan replacement names them
set first_stage_pattern {(^|[./])first_stage(\\?\[[0-9]+\\?\])?(\$|$)}
set occ_control_pattern {(^|[./])u_clock_reset[./](.*[./])?occ_}

# Follow a net through buffers and inverters to the scan inputs and scan outputs it reaches
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $iterm
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $loads
}

# Find the port that drives a net through buffers
proc driving_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Sort the flops into scan flops and the others
set scan_flops {}
set kept_out {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set name [$inst getName]
  set excluded [expr {[regexp $first_stage_pattern $name] || [regexp $occ_control_pattern $name]}]
  if {[$inst findITerm SI] ne "NULL"} {
    dict set scan_flops $inst 0
    if {$excluded} {
      lappend failures "synchronizer first stage or OCC control flop is a scan flop: $name"
    }
  } elseif {$excluded} {
    lappend kept_out $name
  } else {
    lappend unscanned $name
  }
}
puts "chains: [dict size $scan_flops] scan flops, [llength $kept_out] first stages and OCC control flops kept out"
if {[llength $unscanned]} {
  lappend failures "[llength $unscanned] flops are neither scan flops nor kept out by name: [lrange $unscanned 0 4]"
}

# Walk each chain from its scan input to the scan output of the same index
set index 0
set chained 0
while {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set expected "scan_out\[$index\]"
  set net [$scan_in getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    set inputs [lsearch -all -inline -glob $loads *dbITerm*]
    set outputs [lsearch -all -inline -glob $loads *dbBTerm*]
    if {[llength $inputs] > 1 || [llength $inputs] + [llength $outputs] == 0} {
      set end "[llength $inputs] scan inputs"
      break
    }
    if {[llength $outputs]} {
      set end [[lindex $outputs 0] getName]
      if {[llength $inputs]} {
        set end "$end and a scan input"
      }
      break
    }
    set inst [[lindex $inputs 0] getInst]
    if {![dict exists $scan_flops $inst] || [dict get $scan_flops $inst]} {
      set end "[$inst getName] twice"
      break
    }
    dict set scan_flops $inst 1
    incr length
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
      set output [$inst findITerm Q]
    }
    set net [$output getNet]
  }
  incr chained $length
  if {$end ne $expected} {
    lappend failures "scan_in\[$index\] ends after $length flops at '$end', not at $expected"
  }
  incr index
}
puts "chains: $index chains hold $chained flops"
if {$index == 0} {
  lappend failures "no scan_in port"
}

# Every scan flop is on a chain and shifts on scan_en
set off_chain {}
set without_enable {}
dict for {inst on_chain} $scan_flops {
  if {!$on_chain} {
    lappend off_chain [$inst getName]
  }
  if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    lappend without_enable [$inst getName]
  }
}
if {[llength $off_chain]} {
  lappend failures "[llength $off_chain] scan flops on no chain: [lrange $off_chain 0 4]"
}
if {[llength $without_enable]} {
  lappend failures "[llength $without_enable] scan flops whose SE is not driven from scan_en: [lrange $without_enable 0 4]"
}

# Finish with the count of failures
if {[llength $failures]} {
  foreach failure $failures {
    puts "chains: FAIL $failure"
  }
  exit 1
}
puts "chains: pass  every flop but the first stages and OCC control is on a chain ending at its own scan output"
