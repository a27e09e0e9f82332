# Settings of the second ECO repair (flow/eco_post.tcl)
# It reads this file, which takes every other setting from flow/eco.mk.
include $(dir $(lastword $(MAKEFILE_LIST)))eco.mk

# The cell for the registers that drive phy_tx_phase: the kit's strongest scan flop of the
# same kind, in its fastest threshold voltage
export ECO_PHASE_REGISTER = SDFHx4_ASAP7_75t_SL

# A scan_out port whose driver is farther than this, in um, gets a buffer at the port
export ECO_SCAN_OUTPUT_DISTANCE = 20

# Clock leaves with a register over this slew at SS, in ps, on the routed extraction are
# split into clusters of at most ECO_LEAF_SINKS registers
# The sign-off limit is 60 ps at TT; in run eco-7 the slow corner read about 12% more than
# TT on the same pins, and the new leaves are routed afresh.
export ECO_LEAF_SLEW  = 50
export ECO_LEAF_SINKS = 10

# Setup margin of the second repair, in ps
# The nets that the repair changes are timed on the placement estimate, which the first
# ECO route showed to be optimistic.
export ECO_POST_SETUP_MARGIN = 15

# Shift-mode hold of the last ECO step (flow/eco_post_shift.tcl), in ps: the margin that each
# endpoint's hold slack is brought to, and the functional setup slack that its delay cells
# leave unspent, since the nets it changes are timed on the placement estimate
export ECO_SHIFT_HOLD_MARGIN = 10
export ECO_SHIFT_SETUP_GUARD = 40

# Round 3: the signal wire estimate of the slew and setup repairs, scaled to the routed
# extraction of run eco-10 (flow/wire_ratio.tcl and flow/wire_ratio.py; the capacitance
# near the 75th percentile of nets over 30 um, the resistance near the median of all)
export ECO_WIRE_R_SCALE = 1.3
export ECO_WIRE_C_SCALE = 1.7

# Round 3: clock nets between tree levels with a load over this slew at SS, in ps, are
# split into clusters of at most ECO_TRUNK_SINKS loads; signal nets that the electrical
# repair leaves with a load over ECO_WIRE_SPLIT_SLEW get a buffer halfway. The sign-off
# limit is 250 ps at every corner, and the nets changed here are routed afresh.
export ECO_TRUNK_SLEW  = 200
export ECO_TRUNK_SINKS = 8
export ECO_WIRE_SPLIT_SLEW = 220

# Round 3: nets on paths with less setup slack than this, in ps, on the routed extraction
# keep their wires (run eco-11 rerouted them and lost 200 ps). The ECO's view read about
# 45 ps below sign-off on eco-10 (-152.0 against -107.7 ps).
export ECO_KEEP_SLACK = 80

# Round 4: hold buffers come off the failing setup paths while the hold slack of both modes,
# less their delay at the fast corner, stays at least ECO_TRIM_HOLD_MARGIN, in ps, until the
# delay taken off a path covers its negative slack and ECO_TRIM_SETUP_MARGIN (the nets that
# the change merges are routed afresh)
export ECO_TRIM_HOLD_MARGIN  = 10
export ECO_TRIM_SETUP_MARGIN = 20

# Round 5 on: passes of the threshold-voltage repair, each after the kept nets' extraction
# is read again
export ECO_VT_PASSES = 3

# Round 5 on: a trunk copy of round 3 whose output the clock reaches more than
# ECO_TRUNK_MOVE_EXCESS ps after the nearest buffer of its level, at SS, moves beside that
# buffer if it lies within ECO_TRUNK_MOVE_MAX um (on eco-12's route: clock_trunk3_3, 46.9 ps
# late, 27.1 um; the axi copy clock_trunk3_1, 51.6 ps late, lies 113.7 um away)
export ECO_TRUNK_MOVE_EXCESS = 30
export ECO_TRUNK_MOVE_MAX = 40

# Round 5 on: a hold buffer whose removal would leave a net with pins over this span, in
# um, stays (run eco-13's worst path came from such a removal)
export ECO_TRIM_MAX_SPAN = 20

# Round 6 on: a load of a hold buffer chain on a failing setup path moves to an earlier net
# of the chain only if that net's pins, with it, span at most this, in um
export ECO_RETAP_MAX_SPAN = 30

# Round 6 on: useful skew. Registers and macros whose setup slack the round before left
# under ECO_SKEW_CANDIDATE ps get their shift-mode hold budget written; those whose setup
# still fails get up to ECO_SKEW_MAX_BUFFERS buffers of ECO_SKEW_CELL ahead of their clock
# pin, while the hold slack of their data inputs keeps
# ECO_SKEW_HOLD_MARGIN ps in both modes (the cell is the one that the hold repair uses). A
# macro's clock pin takes ECO_SKEW_MACRO_CELL, the tree's own buffer for the macros: in a
# trial on eco-13's route a BUFx2 gave a script macro's clock pin 136 ps of slew at SS.
export ECO_SKEW_CANDIDATE = 30
export ECO_SKEW_MAX_BUFFERS = 4
export ECO_SKEW_CELL = BUFx2_ASAP7_75t_R
export ECO_SKEW_MACRO_CELL = BUFx12_ASAP7_75t_L
export ECO_SKEW_HOLD_MARGIN = 10

# Round 7 on: a data input whose hold slack would fall under ECO_SKEW_HOLD_MARGIN with the
# clock delay is left to the hold repair if its setup slack is at least ECO_SKEW_PAD_RATIO
# times the hold that it lacks plus the shift step's guard (ECO_SHIFT_SETUP_GUARD), for at
# most ECO_SKEW_MAX_PADS inputs of a register or macro (the hold repair's buffers give
# about 14 ps of hold at FF for 27 ps at SS, and the shift step's cells 13 to 17 ps for 30 to
# 45 ps)
export ECO_SKEW_PAD_RATIO = 3
export ECO_SKEW_MAX_PADS = 16

# Round 8 on: a register that launches a path with less setup slack than ECO_ADVANCE_SLACK,
# in ps, takes its clock from the net above its leaf's buffer (at most ECO_ADVANCE_MAX_LEVELS
# levels up, ECO_ADVANCE_MAX registers), while its inputs keep ECO_TRIM_SETUP_MARGIN of setup
# slack and the paths that it launches ECO_SKEW_HOLD_MARGIN of hold. The starts of sign-off's
# failing paths listed in flow/eco_signoff_starts<round>.txt (from eco-16's sign-off at SS in
# func) are taken on sign-off's slack: after the round's repairs the ECO's view reads
# next_script's path into script macro 0 61 ps better than sign-off. Each move puts a clock
# trunk net on the placement estimate, so only
# failing paths count (a first form with 20 ps moved three registers whose paths passed at
# sign-off by 10 to 18 ps).
export ECO_ADVANCE_SLACK = 0
export ECO_ADVANCE_MAX_LEVELS = 2
export ECO_ADVANCE_MAX = 8
# The net above may have at most this many loads: run eco-17 moved next_script onto a
# level-4 net of the core tree (18 loads), whose reroute slowed its branch
export ECO_ADVANCE_MAX_PARENT_LOADS = 4

# Round 8 on: a critical net with a load over 250 ps of slew at SS whose worst path has at
# least ECO_CRIT_SPLIT_SLACK ps of setup slack gets one ECO_CRIT_SPLIT_CELL on its old route
# (in run eco-17, with 0, the 20 nets split went under the limit at sign-off, and the three
# left over it include two of the reset handshake's failing path, at -16.5 ps);
# the split is undone if the scaled estimate then puts the path under both
# ECO_CRIT_SPLIT_KEEP ps and its slack before the split
export ECO_CRIT_SPLIT_SLACK = -30
export ECO_CRIT_SPLIT_KEEP = 20
export ECO_CRIT_SPLIT_CELL = BUFx4f_ASAP7_75t_R
