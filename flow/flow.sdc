# Flow constraints

# Time the functional mode, with axi_clk as a clock of its own on the divider's gate
set flow_axi_clock ideal
source constraints/func.sdc
