# SLVT share above the limit

# Read the database
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every fifth logic cell of another flavour to its SLVT twin
# With the SLVT cells already there, that puts the share near 30%.
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
  if {[incr index] % 5} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "bad_slvt_share: $swapped cells swapped to SLVT"
write_db $::env(OUTPUT_ODB)
