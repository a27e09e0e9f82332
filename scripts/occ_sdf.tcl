# SDF of the routed database

# One corner per session, because a second corner's Liberty would give the fast
# view the slow delays in write_sdf.
set corner $::env(OCC_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set root $::env(OCC_ROOT)
puts "occ_sdf: corner $corner, database $::env(OCC_ODB)"

# Read the cell Liberty of the corner, as the platform's configuration lists it
# The kit folder holds a second SIMPLE RVT Liberty at FF, which the flow does not use.
set config [open $platform/config.mk]
set templates [lsort -unique [regexp -all -inline "asap7sc7p5t_\[A-Z\]+_PLACEHOLDERVT_${corner}_nldm_\[0-9\]+\\.lib(?:\\.gz)?" [read $config]]]
close $config
if {[llength $templates] != 5} {
  puts "occ_sdf: FAIL, [llength $templates] cell Liberty files at $corner in $platform/config.mk"
  exit 1
}
foreach vt {LVT RVT SLVT} {
  foreach template $templates {
    read_liberty $platform/lib/NLDM/[string map [list PLACEHOLDERVT $vt] $template]
  }
}

# Read the macros' Liberty, which is typical only
foreach macro $::env(OCC_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(OCC_ODB)

# Check that every master has a Liberty cell
set missing 0
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  set name [$master getName]
  if {[info exists seen($name)]} continue
  set seen($name) 1
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
  if {[get_lib_cells -quiet */$name] eq ""} {
    puts "occ_sdf: no Liberty for $name"
    set missing 1
  }
}
if {$missing} {
  puts "occ_sdf: FAIL"
  exit 1
}

# Annotate the extraction
read_spef $::env(OCC_SPEF)

# Read the clocks and port drivers without a mode's case analysis
# A constant on test_mode or scan_en would leave the scan clock's arcs through the
# clock muxes and the test controls out of the delay calculation.
cd $root
set constraint_mode func
source constraints/clocks.tcl
source constraints/electrical.tcl
set_propagated_clock [all_clocks]

# Drop the derates, so the delays are the corner's own
unset_timing_derate

# List the drivers without parasitics
report_parasitic_annotation -report_unannotated

write_sdf -divider . -digits 4 -no_timestamp -no_version $::env(OCC_SDF)
puts "occ_sdf: wrote $::env(OCC_SDF)"
