# Synthesis with gatesyn

set top $::env(SYNTH_TOP)
set sources $::env(SYNTH_FILES)
set constraints $::env(SYNTH_SDC)
set netlist $::env(SYNTH_NETLIST)
set libraries $::env(SYNTH_LIBS)

# Read the cells, LVT first so that it gives flops and the time unit, macros last
set_thread_count $::env(SYNTH_THREADS)

read_liberty {*}$libraries

# Bar cells without a scan twin, scan cells (swapped in after the floorplan) and RVT
# DFFHQx4 and the other flops listed here have no scan flip-flop of the same function, so the swap could not reach them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* SDF* DHL* DLL* *_ASAP7_75t_R}

# Keep registers as written, in their polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) { lappend parameters -parameter $setting }
read_rtl -top $top {*}$parameters {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $constraints

# Aim 80 ps inside the core period
# Synthesis sizes every path to just meet its clock, and layout then adds wires and buffers.
set_clock_uncertainty -setup [expr {20 + $::env(SYNTH_MARGIN)}] [get_clocks clk_core]

# Build and report
# Write the inner stages beside the netlist, as the equivalence check's hints. The netlist stays the same.
synthesize -stages [file join [file dirname $netlist] stages]
report_results
report_cell_usage
write_netlist -noattr $netlist
