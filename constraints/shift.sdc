# Scan shift mode

# Core clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Ring clock
# Both clocks come from the tester in phase, so the lockup latch between the domains is timed as a plain path.
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 120 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# Hold the test inputs at their shift values
# Shift enables every clock gate and takes the domain resets straight from the ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drive the inputs
set inputs [get_ports {rst_core_n rst_ring_n grid_data* grid_valid grid_first grid_slot* desc_data* desc_valid llr_ready ring_in_* scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_ring scan_en scan_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs

# Load the outputs
set outputs [get_ports {grid_ready desc_ready llr_data* llr_valid llr_first llr_last ring_out_* scan_out*}]
set_load 8.0 $outputs

# Derate cells and wires
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# Derate the macros further
# The SRAM macros have only a typical view, so they take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {fakeram_256x128 fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {fakeram_256x128 fakeram_256x64}]

# Budget each port against the clock of the registers behind it
# Budgeting a core port against clk_ring as well made the hold repair pad the descriptor port's paths by the
# difference of the two trees, and those pads then cost the functional mode 190 ps of setup.
# Chain 15 begins with clk_ring registers, so scan_in[15] belongs to clk_ring; every chain ends on a clk_core
# register. The resets reach both domains, since the shift mode takes them straight from the ports.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ring_edge [at_mean_arrival clk_ring]
set core_inputs [get_ports {grid_data* grid_valid grid_first grid_slot* desc_data* desc_valid llr_ready scan_in[0] scan_in[1] scan_in[2]
  scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14]}]
set ring_inputs [get_ports {ring_in_* scan_in[15]}]
set resets [get_ports {rst_core_n rst_ring_n}]
set core_outputs [get_ports {grid_ready desc_ready llr_data* llr_valid llr_first llr_last scan_out*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay {*}$core_edge -max 3000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_input_delay {*}$ring_edge -max 3000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_input_delay {*}$core_edge -max 3000 $resets
set_input_delay {*}$core_edge -min 0 $resets
set_input_delay {*}$ring_edge -max 3000 -add_delay $resets
set_input_delay {*}$ring_edge -min 0 -add_delay $resets
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_output_delay {*}$ring_edge -max 3000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs
