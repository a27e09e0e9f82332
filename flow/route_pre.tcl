# Before global routing

# Buffer scan_en
# Placement repaired the design with scan_en held low by case analysis, so its 10,940
# loads were still on one net. The constraints after the clock tree leave it free, and
# repair_design buffers it here like any other net.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
