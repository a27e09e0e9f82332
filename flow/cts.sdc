# Flow constraints once the clock tree is built
#
# The functional mode's constraints, with axi_clk as the generated clock that sign-off reads.
source constraints/func.sdc

# scan_en is left free in the flow, so that the shift paths between scan flops are timed
# on their functional clock and get hold repair. Sign-off's modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
