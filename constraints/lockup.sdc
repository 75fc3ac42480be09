# Functional mode, lockup latch of the stitched chains

# Bound the lockup latch's output
# The latch passes clk_ring data to the scan input of a clk_core flop, which scan_en holds unused in this mode,
# so the crossing gets the bound of the other ring-to-core paths and no hold check. The shift mode times the
# path with both clocks in phase.
set_max_delay 689.6 -ignore_clock_latency -from [get_cells scan_lockup_*]
set_false_path -hold -from [get_cells scan_lockup_*]
