# Power grid on M6 and M7

source [file join [file dirname [info script]] kit.tcl]
set out $::env(FLOW_DIR)
read_db $out/2_pins.odb

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and M7 straps over the core, pins on the M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.16

# Stack vias from the rails to M7
# The deck wants 45 nm between V6 cuts, which the default arrays break, so every connect through V6 sets its cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.08 0.08}

# Lay M6 straps over the macros and stack vias from their M4 supply pins to M7
# Over the rows an M6 strap cuts the rails beside it off their via stacks, so M6 straps run over the banks only.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.522 -pitch 10.8 -offset 2.7
add_pdn_connect -grid macros -layers {M4 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.08 0.08}

# Build, check and save
pdngen -failed_via_report $out/3_pdn_failed_vias.rpt
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/3_pdn.odb
write_def $out/3_pdn.def
