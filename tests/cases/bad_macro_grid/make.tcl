# Macro off the M4 track grid

# Read a placed database
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]

# Move the first macro up by half an M4 track (24 nm), which puts each of its pins
# between two tracks
set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
if {$macro eq ""} {
  error "bad_macro_grid: no macro in $::env(INPUT_ODB)"
}
lassign [$macro getLocation] x y
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y + 24 * [$block getDbUnitsPerMicron] / 1000}]
$macro setPlacementStatus $status
puts "bad_macro_grid: [$macro getName] moved from y $y to [lindex [$macro getLocation] 1]"
write_db $::env(OUTPUT_ODB)
