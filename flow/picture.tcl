# Picture of the placement

source [file join [file dirname [info script]] kit.tcl]
foreach file $lef_files { read_lef $file }
read_def $::env(FLOW_DIR)/5_place.def

# Show cell outlines, macros and pins without the metal layers
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 2400 $::env(FLOW_PICTURE)
puts "picture: wrote $::env(FLOW_PICTURE)"
