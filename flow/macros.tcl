# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Return the instances of one macro, ordered by the indices in their names
proc macros_of {block name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $name} continue
    set key {}
    foreach {match index} [regexp -all -inline {\[(\d+)\]} [$inst getName]] {
      lappend key [format %04d $index]
    }
    lappend found [list [join $key .] [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -index 0 [lsort -index 1 $found]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Return the width and height of an instance's master in um
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Place one macro on the site grid and the M4 track grid, fixed, with its halo
# The macros' pins lie on M4 at 48 nm steps from 60 nm above the macro's origin, and the
# M4 tracks at 48 nm steps from 12 nm above the die's. A macro whose origin is off that
# grid has every pin half a track away, and detailed routing found no path to many of
# them (runs route-5 and route-6). The row height of 0.27 um and the track pitch meet
# every 2.16 um, and the rows start at 1.08 um, so the origin's y is a multiple of 2.16 um.
# Snapping rounds down, which moves the macros at the east and north edges inward.
# Returns the snapped origin.
proc put_macro {inst x y orientation} {
  set block [$inst getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
  set site_width 0.054
  set y_grid 2.16
  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
  set x [expr {$core_left + $site_width * floor(($x - $core_left) / $site_width + 1e-6)}]
  set y [expr {$y_grid * floor($y / $y_grid + 1e-6)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set halo_dbu_x [expr {round($halo_x * $dbu)}]
  set halo_dbu_y [expr {round($halo_y * $dbu)}]
  odb::dbBox_create $inst $halo_dbu_x $halo_dbu_y $halo_dbu_x $halo_dbu_y
  puts [format "macros: %-50s %-6s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
  return [list $x $y]
}

# Keep logic out of a channel so that its wires can leave the macros' pins
proc block_channel {x1 y1 x2 y2} {
  create_blockage -region [list $x1 $y1 $x2 $y2] -soft
  puts [format "macros: soft blockage %.3f %.3f %.3f %.3f" $x1 $y1 $x2 $y2]
}

# Check the count of each macro
set flit_macros [macros_of $block fakeram_256x128]
set script_macros [macros_of $block fakeram7_64x256]
set fifo_macros [macros_of $block fakeregfile_64x64]
set jitter_macros [macros_of $block fakeram_256x64]
set preset_macros [macros_of $block fakeram7_64x28]
foreach {name list count} [list fakeram_256x128 $flit_macros 8 fakeram7_64x256 $script_macros 2 \
                                fakeregfile_64x64 $fifo_macros 8 fakeram_256x64 $jitter_macros 1 \
                                fakeram7_64x28 $preset_macros 1] {
  if {[llength $list] != $count} {
    utl::error FLW 201 "macros: expected $count of $name, found [llength $list]"
  }
}

# Flit buffer: four mirrored pairs across the west two thirds of the north band
# Each pair holds the same 128 beat bits of the two banks, so its read register at the
# channel mouth selects between its own two macros. Pins face the shared channel.
lassign [macro_size [lindex $flit_macros 0]] flit_width flit_height
# Every macro keeps its halo inside the core, so the outermost stand one halo from its edges.
set flit_span [expr {2.0 * $core_width / 3.0 - $halo_x}]
set back_gap [expr {2 * $halo_x}]
set channel [expr {($flit_span - 8 * $flit_width - 3 * $back_gap) / 4.0}]
set flit_y [expr {$core_top - $halo_y - $flit_height}]
for {set pair 0} {$pair < 4} {incr pair} {
  set pair_left [expr {$core_left + $halo_x + $pair * (2 * $flit_width + $channel + $back_gap)}]
  set flit_y [lindex [put_macro [lindex $flit_macros $pair] $pair_left $flit_y MY] 1]
  put_macro [lindex $flit_macros [expr {$pair + 4}]] [expr {$pair_left + $flit_width + $channel}] $flit_y R0
  block_channel [expr {$pair_left + $flit_width + $halo_x}] $flit_y \
                [expr {$pair_left + $flit_width + $channel - $halo_x}] [expr {$flit_y + $flit_height}]
}

# Script table: two macros stacked against the east edge, pins facing west to the core
# Each macro has 520 pins at the M4 pitch on its pin edge. As a mirrored pair facing one
# 17 um channel (run route-5), the 1,040 pins would need more vertical tracks than the
# channel has on M3, M5 and M7. Turned to the west, each macro's pins leave on M4 into
# the placement area beside it.
lassign [macro_size [lindex $script_macros 0]] script_width script_height
set script_left [expr {$core_right - $halo_x - $script_width}]
set script_top_y [expr {$core_top - $halo_y - $script_height}]
set script_top_y [lindex [put_macro [lindex $script_macros 1] $script_left $script_top_y R0] 1]
put_macro [lindex $script_macros 0] $script_left [expr {$script_top_y - 2 * $halo_y - $script_height}] R0

# Lane FIFOs: one per lane slice in PHY lane order, pins facing the slice's logic to the west
# The slip unit and output register sit below the macro, next to the lane's pins.
set lane_gap $::env(LANE_GAP_UM)
set lane_width [expr {($core_width - $lane_gap) / 8.0}]
set gap_left [expr {$core_left + 4 * $lane_width}]
set fifo_y [expr {$core_bottom + $::env(FIFO_LIFT_UM)}]
lassign [macro_size [lindex $fifo_macros 0]] fifo_width fifo_height
for {set lane 0} {$lane < 8} {incr lane} {
  set slice_right [expr {$core_left + ($lane + 1) * $lane_width + ($lane >= 4 ? $lane_gap : 0)}]
  put_macro [lindex $fifo_macros $lane] [expr {$slice_right - $fifo_width - $halo_x}] $fifo_y R0
}

# Jitter profile: in the gap between lanes 3 and 4, pins facing the TS link logic to the west
lassign [macro_size [lindex $jitter_macros 0]] jitter_width jitter_height
put_macro [lindex $jitter_macros 0] [expr {$gap_left + $lane_gap - $jitter_width - $halo_x}] $fifo_y R0

# Preset table: in the west strip beside the training sequencer, pins facing east
lassign [macro_size [lindex $preset_macros 0]] preset_width preset_height
set west_strip_middle [expr {($fifo_y + $fifo_height + $flit_y) / 2.0}]
put_macro [lindex $preset_macros 0] [expr {$core_left + $halo_x}] [expr {$west_strip_middle - $preset_height / 2.0}] MY
