# Die and core outline

# Measure the synthesized netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: synthesized cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Size the core for 54% utilization at a 2:1 aspect ratio
# Taps, port buffers, scan flops, the clock tree and repair add about a fifth to the
# synthesized cell area, so the core is sized for that final area.
set cell_growth 1.20
set utilization 0.54
set core_area [expr {($macro_area + $cell_growth * $cell_area) / $utilization}]
set row_height 0.270
set site_width 0.054

# Round the height to an even number of rows, so that the rails pair up at the 0.54 um pitch
set core_height [format %.3f [expr {2 * $row_height * round(sqrt($core_area / 2.0) / (2 * $row_height))}]]
set core_width [format %.3f [expr {$site_width * round(2.0 * $core_height / $site_width)}]]

# Leave a margin of four rows for the pins
set margin [format %.3f [expr {4 * $row_height}]]
set die_width [format %.3f [expr {$core_width + 2 * $margin}]]
set die_height [format %.3f [expr {$core_height + 2 * $margin}]]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [format %.3f [expr {$margin + $core_width}]] [format %.3f [expr {$margin + $core_height}]]]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
