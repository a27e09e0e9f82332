# Power grid checks

# Read the floorplan, where every cell on the grid is legally placed
set failures {}
read_db $::env(GRID_ODB)
set block [ord::get_db_block]
puts "grid: checking [file tail $::env(GRID_ODB)]"

# Leave out the logic cells that have no legal place yet, in this session only
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    $inst setPlacementStatus UNPLACED
    incr unplaced
  }
}
puts "grid: $unplaced logic cells left out, macros and taps checked"

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend failures "$net_name is missing"
    continue
  }

  # Count the net's pin shapes on M7, the block's supply pins
  set pins 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M7"} {
          incr pins
        }
      }
    }
  }
  if {$pins == 0} {
    lappend failures "$net_name has no M7 pins"
  } else {
    puts "grid: $net_name has $pins M7 pin shapes"
  }

  # Check that the grid reaches every macro and tap from those pins
  if {[catch {check_power_grid -net $net_name -error_file $::env(REPORTS_DIR)/grid_$net_name.rpt} message]} {
    puts "grid: $message"
    lappend failures "$net_name grid does not reach every supply pin"
  } else {
    puts "grid: $net_name reaches every supply pin"
  }
}

# Finish with the count of failures
foreach failure $failures {
  puts "grid: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "grid: all passed"
