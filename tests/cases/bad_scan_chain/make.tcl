# Scan flop stepped over by its chain

# Read the database
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]

# Name the scan flop fed directly by a net
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Find a flop inside a chain whose output feeds the next flop directly
set skipped ""
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm QN] eq "NULL"} continue
  set input_net [[$inst findITerm SI] getNet]
  set output_net [[$inst findITerm QN] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL"} continue
  set driver [$input_net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} continue
  set next [next_flop $output_net]
  if {$next ne ""} {
    set skipped $inst
    break
  }
}
if {$skipped eq ""} {
  error "bad_scan_chain: no chain in $::env(INPUT_ODB) links two flops directly"
}

# Feed the next flop from the skipped flop's scan input, so the chain still shifts
# but no longer holds the skipped flop
set scan_input [$next findITerm SI]
$scan_input disconnect
$scan_input connect $input_net
[$skipped findITerm SI] disconnect
puts "bad_scan_chain: [$skipped getName] left off its chain, [$next getName] follows [[$driver getInst] getName]"
write_db $::env(OUTPUT_ODB)
