# Register on the scan clock pin

# Read the clock-tree database
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]

# Take the first core register on a leaf of the core tree
set register ""
foreach inst [$block getInsts] {
  if {![string match *DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  if {[regexp {^clknet_leaf_[0-9]+_clk_trunk_core_[0-9]+$} [[$clock getNet] getName]]} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  error "bad_scan_entry: no register on a core leaf in $::env(INPUT_ODB)"
}

# Clock it straight from the scan_clk port, ahead of every clock mux
set scan_net [[$block findBTerm scan_clk] getNet]
puts "bad_scan_entry: [$register getName] moves from [[$clock getNet] getName] to [$scan_net getName]"
$clock disconnect
$clock connect $scan_net
write_db $::env(OUTPUT_ODB)
