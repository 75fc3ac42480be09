# Functional mode

# Core clock
create_clock -name clk_core -period 689.6 [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Ring clock
create_clock -name clk_ring -period 4000 [get_ports clk_ring]
set_clock_uncertainty -setup 120 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# Hold the test inputs at their functional values
# Scan shift and the reset bypass are timed in the shift mode alone.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drive the stream and ring inputs
set stream_inputs [get_ports {grid_data* grid_valid grid_first grid_slot* desc_data* desc_valid llr_ready}]
set ring_inputs [get_ports {ring_in_data* ring_in_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $stream_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $ring_inputs

# Drive the clocks, resets and test inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_ring rst_core_n rst_ring_n scan_en scan_mode scan_in*}]

# Load the outputs
set_load 4.0 [get_ports {grid_ready desc_ready llr_data* llr_valid llr_first llr_last}]
set_load 8.0 [get_ports {ring_out_data* ring_out_valid scan_out*}]

# Derate cells and wires
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# Derate the macros further
# The SRAM macros have only a typical view, so they take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {fakeram_256x128 fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {fakeram_256x128 fakeram_256x64}]

# Budget the grid stream
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max 275 [get_ports {grid_data* grid_valid grid_first grid_slot*}]
set_input_delay {*}$core_edge -min 0 [get_ports {grid_data* grid_valid grid_first grid_slot*}]
set_output_delay {*}$core_edge -max 275 [get_ports grid_ready]
set_output_delay {*}$core_edge -min 0 [get_ports grid_ready]

# Budget the descriptors
set_input_delay {*}$core_edge -max 380 [get_ports {desc_data* desc_valid}]
set_input_delay {*}$core_edge -min 0 [get_ports {desc_data* desc_valid}]
set_output_delay {*}$core_edge -max 380 [get_ports desc_ready]
set_output_delay {*}$core_edge -min 0 [get_ports desc_ready]

# Budget the LLR stream
set_input_delay {*}$core_edge -max 345 [get_ports llr_ready]
set_input_delay {*}$core_edge -min 0 [get_ports llr_ready]
set_output_delay {*}$core_edge -max 345 [get_ports {llr_data* llr_valid llr_first llr_last}]
set_output_delay {*}$core_edge -min 0 [get_ports {llr_data* llr_valid llr_first llr_last}]

# Budget the ring
set ring_edge [at_mean_arrival clk_ring]
set_input_delay {*}$ring_edge -max 1600 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 1600 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_out_data* ring_out_valid}]

# Budget the scan ports
# The chains shift only in the shift mode, but the ports still get the LLR stream's half-period budget
# here. Chain 15 begins with clk_ring registers, so scan_in[15] takes clk_ring; every chain ends on clk_core.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_edge -max 345 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_input_delay {*}$ring_edge -max 345 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$core_edge -max 345 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# Bound the reset inputs
# The resets are asynchronous and enter through two-stage synchronizers in both domains. Each gets a
# zero input delay on its own clock so that its paths are clocked, and one core period bounds every
# path from it, the one into the other domain's synchronizer included.
set_input_delay {*}$core_edge 0 [get_ports rst_core_n]
set_input_delay {*}$ring_edge 0 [get_ports rst_ring_n]
set_max_delay 689.6 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# The synchronizers take any arrival, so the resets get no hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# Bound the configuration transfer, ring to core
# The snapshot is held from before the request until the acknowledge and the request passes a synchronizer,
# so the paths into the core side of the crossing need only a bound of one core period and no hold check.
set_max_delay 689.6 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_cells u_config_sync.*]
set_false_path -hold -from [get_clocks clk_ring] -to [get_cells u_config_sync.*]

# Bound the status transfer, core to ring
# The acknowledge passes a synchronizer and the status it qualifies is held, so the same bound applies.
set_max_delay 689.6 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells u_ring_node.*]
set_false_path -hold -from [get_clocks clk_core] -to [get_cells u_ring_node.*]
