# Functional mode, lockup latch of the stitched chains

# Leave the lockup latch's output untimed
# The latch passes clk_ring data to the scan input of a clk_core flop, which scan_en holds unused in this mode.
# The shift mode times the path with both clocks in phase.
set_false_path -from [get_cells scan_lockup_*]
