# Slow clock leaf

# Read the clock-tree database
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Pick the rx_clk leaf buffer with the most loads
# rx_clk is the tree that meets its skew target, so the spoiled leaf turns a pass into a fail.
set leaf ""
set most 0
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_leaf_[0-9]+_clk_trunk_rx_[0-9]+$} [$inst getName]]} continue
  set loads [llength [[[$inst findITerm Y] getNet] getITerms]]
  if {$loads > $most} {
    set leaf $inst
    set most $loads
  }
}
if {$leaf eq ""} {
  error "bad_clock_leaf: no rx_clk leaf buffer in $::env(INPUT_ODB)"
}

# Swap it for the weakest hold buffer, which delays every register on the leaf
set slow [$db findMaster HB1xp67_ASAP7_75t_R]
puts "bad_clock_leaf: [$leaf getName] ([[$leaf getMaster] getName], [expr {$most - 1}] loads) becomes [$slow getName]"
$leaf swapMaster $slow
write_db $::env(OUTPUT_ODB)
