# Kit views for the layout stages

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# List the slow-corner Liberty, LVT first, macros last
set liberty_files {}
foreach vt {LVT SLVT} {
  lappend liberty_files $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend liberty_files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend liberty_files $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend liberty_files $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend liberty_files $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
lappend liberty_files $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
lappend liberty_files $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib

# List the LEF views, the seven-layer technology first
set lef_files [list $::env(FLOW_TECH_LEF)]
foreach vt {L SL R} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef

# Cells that no step may add
# The flops barred here have no scan twin, and RVT is kept for hold buffers after the tree.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* ICG* *_ASAP7_75t_R}
