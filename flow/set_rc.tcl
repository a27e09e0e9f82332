# Wire estimates

# Take the layer values from the platform
source $::env(PLATFORM_DIR)/setRC.tcl

# Scale the signal estimate to the routed wires
# On the first full route, routed signal nets carried 1.15 to 1.7 times the capacitance and
# 1.0 to 1.8 times the resistance of the platform's estimate (median by length and pin count),
# because they detour round the macros and climb to M4 and above. Setup after the clock tree
# read 290 ps better than after routing. Both are scaled by 1.3 here.
set_wire_rc -signal -resistance [expr {1.3 * 3.23151E-02}] -capacitance [expr {1.3 * 1.73323E-01}]

# Estimate clock wires on M5
# The platform's clock estimate has the resistance of a thin layer, but the trees are routed
# from M4 up.
set_wire_rc -clock -layer M5
