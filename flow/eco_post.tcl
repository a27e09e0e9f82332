# ECO on the routed database, fourth step: a second repair on the routed design's extraction
#
# Reads 6_0_eco_routed.odb, the first ECO route, with its extraction (eco_routed.spef). The
# first repair worked on the placement estimate for every net that its edits changed, and
# the reroute made them slower: run eco-7 read -15.6 ps of setup in its repair and -151.5 ps
# on the routed wires. This step makes the edits of flow/eco_edits.tcl and repairs again,
# with every net that it leaves alone on its routed extraction and the changed nets on the
# placement estimate. It legalizes the new, moved and resized cells only and writes
# 6_0_eco_post.odb, with the wires of the nets that it left alone and none on the nets that
# it changed, the extraction of the nets that it left alone (eco_post_kept.spef) and the
# setup slack of every timing endpoint (eco_post_setup.txt). flow/eco_post_shift.tcl mends
# the shift mode's hold next, and flow/eco_route.tcl routes the changed nets.

# Round 1 reads the first ECO route; round 2 (ECO_ROUND 2) reads the route after round 1,
# round 3 the route after round 2, whose file names carry the round's number. Round 3 adds
# three things that the routes of rounds 1 and 2 called for (run eco-10): the slew repair
# times the changed nets on a signal wire estimate scaled to what routing made of such nets,
# the clock nets between tree levels with slow loads are split, and signal nets that the
# electrical repair leaves over a slew get a buffer halfway. It keeps the wires of the nets
# on critical paths, whose reroute lost 200 ps of setup in run eco-11: the slew repairs
# leave them and the setup repair only swaps threshold voltages. Round 4 reads the route of
# round 3 (run eco-12), whose failing setup paths carried hold buffers that the hold slack
# of both modes could spare, whose worst hold misses came from a clock trunk copy placed at
# its cluster's centre, and whose slew misses were mostly on critical nets that round 3
# kept: it takes such hold buffers off the failing setup paths first (with the shift mode's
# hold slack from flow/eco_hold_budget.tcl), starts new trunk copies beside their driver,
# and lets the slew repair split critical nets that are over the sign-off limit of slew.
# Round 5 moves late trunk copies beside their level's buffer and repeats the threshold-
# voltage repair on the kept nets' extraction. Round 6 reads the route of round 5 (run
# eco-14), whose worst paths ran through a chain of hold buffers that another branch needs
# and into registers clocked long before their launching registers: it moves such chains'
# loads to an earlier net of the chain and delays the clock of such registers (useful skew).
# Round 7 reads the route of round 6 (run eco-15) and lets the skew leave data inputs whose
# hold would fall short to the hold repair, where their setup slack allows. Round 8 reads
# the route of round 7 (run eco-16), whose four failing endpoints start at two registers
# clocked late in their leaves and whose slew misses lie on critical nets that the rounds
# keep: it gives the slow critical nets a buffer on their old route, and after the repairs
# clocks such launching registers from the net above their leaf.
set round $::env(ECO_ROUND)
set tag [expr {$round == 1 ? "" : $round}]
set routed_spef $::env(RESULTS_DIR)/eco_routed$tag.spef

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_routed$tag.odb 6_0_eco.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [file normalize [info script]]] eco_clock.tcl]
source [file join [file dirname [file normalize [info script]]] eco_spef.tcl]
source [file join [file dirname [file normalize [info script]]] eco_edits.tcl]

source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $routed_spef
}
::spg_eco_report "routed, before the repair of round $round"

remove_fillers
set cells_before [llength [$block getInsts]]
set masters_before [dict create]
set placed_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed_before [$inst getName]
  }
}
set pins_before [::spg_net_pins $block]

# Edits
# From round 4 on, hold buffers come off the failing setup paths first, on the routed timing
if {$round >= 4} {
  set budget [::spg_read_budget $::env(RESULTS_DIR)/eco_budget$tag.txt]
  ::spg_trim_hold_buffers $budget $::env(ECO_TRIM_HOLD_MARGIN) $::env(ECO_TRIM_SETUP_MARGIN) hold_branch$round \
    [expr {$round >= 5 ? $::env(ECO_TRIM_MAX_SPAN) : 0}]
}
# From round 6 on, the loads of hold buffer chains on the failing setup paths move to an
# earlier net of their chain, and then registers and macros whose setup still fails get
# their clock delayed where their hold and their outputs' setup can spare it. Each of the
# two decides on the timing after the change before it, with the changed nets on the
# placement estimate and the others on their extraction.
if {$round >= 6} {
  foreach step {retap skew} {
    estimate_parasitics -placement
    set changed [::spg_changed_nets $block $pins_before {}]
    ::spg_filter_spef $routed_spef $::env(RESULTS_DIR)/eco_post${tag}_$step.spef $changed
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/eco_post${tag}_$step.spef
    }
    ::spg_eco_report "before the $step edit, [dict size $changed] changed nets on the placement estimate"
    if {$step eq "retap"} {
      ::spg_retap_hold_chains $budget $::env(ECO_TRIM_HOLD_MARGIN) $::env(ECO_TRIM_SETUP_MARGIN) $::env(ECO_RETAP_MAX_SPAN)
    } else {
      ::spg_delay_capture_clocks [::spg_read_budget $::env(RESULTS_DIR)/eco_skew$tag.txt] $::env(ECO_SKEW_HOLD_MARGIN) \
        $::env(ECO_TRIM_SETUP_MARGIN) $::env(ECO_SKEW_MAX_BUFFERS) $::env(ECO_SKEW_CELL) \
        $::env(ECO_SKEW_MACRO_CELL) clock_skew$round {*}[expr {$round >= 7 ? [list $::env(ECO_SKEW_PAD_RATIO) \
        $::env(ECO_SHIFT_SETUP_GUARD) $::env(ECO_SKEW_MAX_PADS)] : {}}]
    }
  }
}
# Round 1 moves the phase registers; round 2 gives them a clock buffer of their own. The
# scan outputs that round 1 buffered are skipped, and slow leaves are split in each round.
if {$round == 1} {
  set moved [::spg_phase_registers_early $::env(ECO_PHASE_REGISTER)]
} else {
  set moved {}
  ::spg_phase_clock_stage
}
# From round 5 on, round 3's slow trunk copies move beside a buffer of their level
if {$round >= 5} {
  set moved [concat $moved [::spg_move_trunk_copies clock_trunk3_* $::env(ECO_TRUNK_MOVE_EXCESS) \
    $::env(ECO_TRUNK_MOVE_MAX)]]
}
::spg_buffer_scan_outputs $::env(ECO_SCAN_OUTPUT_DISTANCE) BUFx4f_ASAP7_75t_R
if {$round >= 3} {
  ::spg_split_clock_trunks $::env(ECO_TRUNK_SLEW) $::env(ECO_TRUNK_SINKS) clock_trunk$round \
    [expr {$round >= 4 ? "driver" : "centre"}]
}
::spg_split_clock_leaves $::env(ECO_LEAF_SLEW) $::env(ECO_LEAF_SINKS) [expr {$round == 1 ? "clock_leaf" : "clock_leaf$round"}]

# The changed nets on the placement estimate, every other net on its extraction
if {$round >= 3} {
  ::spg_signal_wire_rc $::env(ECO_WIRE_R_SCALE) $::env(ECO_WIRE_C_SCALE)
}
estimate_parasitics -placement
set edited [::spg_changed_nets $block $pins_before $moved]
set dropped [::spg_filter_spef $routed_spef $::env(RESULTS_DIR)/eco_post${tag}_edits.spef $edited]
puts "eco: [dict size $edited] nets changed by the edits, $dropped left to the estimate"
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_post${tag}_edits.spef
}
::spg_eco_report "after the edits"

# Repair, as in the first step
# test_mode is left free for the electrical repair, so that the clock muxes' select net is
# repaired too.
unset_case_analysis [get_ports test_mode]
# From round 3 on, the nets of the critical paths keep their wires: the slew repairs leave
# them, and the setup repair only swaps threshold voltages (run eco-11).
if {$round >= 3} {
  set critical [::spg_critical_nets $::env(ECO_KEEP_SLACK)]
  puts "eco: [llength $critical] nets on paths under $::env(ECO_KEEP_SLACK) ps of setup slack kept out of the slew repairs"
  set_dont_touch $critical
}
repair_design
if {$round >= 3} {
  unset_dont_touch $critical
  # In round 4, a critical net over the sign-off limit of slew was split too; the one AXI
  # read-data net that it split so went from -1 to -62 ps at sign-off (run eco-13), and
  # later rounds keep such nets closed again
  set kept $critical
  if {$round == 4} {
    set over [dict create]
    foreach name [dict keys [::spg_slow_signal_pins 250]] {
      dict set over [::spg_plain_name $name] 1
    }
    set kept {}
    foreach net $critical {
      if {![dict exists $over [::spg_plain_name [get_full_name $net]]]} {
        lappend kept $net
      }
    }
    puts "eco: [expr {[llength $critical] - [llength $kept]}] critical nets over 250 ps open to the split"
  }
  ::spg_split_slow_wires $::env(ECO_WIRE_SPLIT_SLEW) BUFx4f_ASAP7_75t_R slow_wire$round $kept
}
set_case_analysis 0 [get_ports test_mode]

# From round 8 on, critical nets over the sign-off limit of slew get a buffer on their old
# route, and the splits after which the estimate shows a path slower than allowed are undone
if {$round >= 8} {
  set splits [::spg_split_critical_slew 250 $::env(ECO_CRIT_SPLIT_SLACK) $::env(ECO_CRIT_SPLIT_CELL) \
    critical_slew$round $kept]
  if {[llength $splits] > 0} {
    estimate_parasitics -placement
    set changed [::spg_changed_nets $block $pins_before $moved]
    ::spg_filter_spef $routed_spef $::env(RESULTS_DIR)/eco_post${tag}_split.spef $changed
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/eco_post${tag}_split.spef
    }
    ::spg_eco_report "after the critical splits, [dict size $changed] changed nets on the scaled estimate"
    ::spg_keep_critical_splits $splits $::env(ECO_CRIT_SPLIT_KEEP)
  }
}

if {$round >= 3} {
  # A cell that the repair swaps takes its nets to the estimate in the timer, which reads
  # short for the routed nets that keep their wires: round 4 read -53.5 ps after its repair
  # and -85.0 ps with the extraction of the kept nets read again. From round 5 on, the
  # extraction is read again after each pass and the repair runs on, ECO_VT_PASSES passes.
  set passes [expr {$round >= 5 ? $::env(ECO_VT_PASSES) : 1}]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    if {$pass > 1} {
      estimate_parasitics -placement
      set changed [::spg_changed_nets $block $pins_before $moved]
      set dropped [::spg_filter_spef $routed_spef $::env(RESULTS_DIR)/eco_post${tag}_pass.spef $changed]
      foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/eco_post${tag}_pass.spef
      }
      ::spg_eco_report "before threshold-voltage pass $pass of round $round, kept nets on their extraction"
    }
    repair_timing -setup -setup_margin $::env(ECO_POST_SETUP_MARGIN) -skip_last_gasp -skip_buffering \
      -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -skip_size_down
    ::spg_keep_footprints $masters_before
  }
  ::spg_eco_report "after the threshold-voltage repair of round $round, on the scaled estimate"
} else {
  repair_timing -setup -setup_margin $::env(ECO_POST_SETUP_MARGIN) -skip_last_gasp
}

# From round 3 on, hold is repaired on the platform's estimate of the changed nets
if {$round >= 3} {
  ::spg_signal_wire_rc 1 1
  estimate_parasitics -placement
  set changed [::spg_changed_nets $block $pins_before $moved]
  set dropped [::spg_filter_spef $routed_spef $::env(RESULTS_DIR)/eco_post${tag}_hold.spef $changed]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_post${tag}_hold.spef
  }
  puts "eco: hold repair with [dict size $changed] changed nets on the platform's estimate"
  ::spg_eco_report "after the setup repair of round $round, on the platform's estimate"
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
::spg_isolate_macro_hold_pins $::env(ECO_HOLD_MARGIN) macro_hold_post$tag
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# From round 8 on, registers that launch failing paths take their clock from the net above
# their leaf, after the repairs: a moved clock pin puts its leaf and parent nets on the
# placement estimate, and in the first form of round 8, which moved four registers before
# the repairs, that estimate of three trunk nets took the view from -26.4 to -50.3 ps of
# setup and +3.1 to -4.7 ps of hold on paths that the moves do not touch. The move plans on
# the routed view with its own hold margin, and leaves nothing to the hold repair.
if {$round >= 8} {
  ::spg_eco_report "before the advance edit of round $round"
  ::spg_advance_launch_clocks $::env(ECO_ADVANCE_SLACK) $::env(ECO_SKEW_HOLD_MARGIN) $::env(ECO_TRIM_SETUP_MARGIN) \
    $::env(ECO_ADVANCE_MAX_LEVELS) $::env(ECO_ADVANCE_MAX) 0 0 0 \
    [file join [file dirname [file normalize [info script]]] eco_signoff_starts$tag.txt] $::env(ECO_ADVANCE_MAX_PARENT_LOADS)
}

# Legalize the changed cells around the held ones
# From round 2 on, a cell that only changed its threshold voltage keeps its place and its
# wires. Round 1, as run eco-9 made it, legalized such cells with the new ones and routed
# their nets again; in run eco-9, 177 of the 237 cells that its setup repair resized were
# such swaps.
set keep_swaps [expr {$round > 1}]
set locked {}
foreach name $placed_before {
  set inst [$block findInst $name]
  set before [dict get $masters_before $name]
  if {$inst ne "NULL" && $name ni $moved && ([[$inst getMaster] getName] eq $before || \
      ($keep_swaps && [::spg_footprint [[$inst getMaster] getName]] eq [::spg_footprint $before]))} {
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
}
detailed_placement
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}
check_placement

set changed [::spg_changed_nets $block $pins_before $moved]
set dropped [::spg_filter_spef $routed_spef $::env(RESULTS_DIR)/eco_post${tag}_kept.spef $changed]
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added, [dict size $changed] nets changed, $dropped left out of eco_post${tag}_kept.spef"
::spg_eco_report "after the repair of round $round, on the extraction and the placement estimate"
if {$round >= 3} {
  puts "eco: [dict size [::spg_slow_signal_pins 250]] signal nets with a load over 250 ps at SS in this view"
}

# Setup slack of every register and macro input in the functional mode, for the shift step
# (flow/eco_post_shift.tcl), which may delay an input by no more than its slack here allows
::spg_write_endpoint_slacks $::env(RESULTS_DIR)/eco_post${tag}_setup.txt

# The last route keeps the wires of the nets that this step left alone
::spg_unroute_changed $block $pins_before $masters_before $moved $keep_swaps
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_post$tag.odb
