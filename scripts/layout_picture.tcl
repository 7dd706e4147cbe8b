# Usage: openroad -exit scripts/layout_picture.tcl, with DEF_FILE and IMAGE_FILE
# set; IMAGE_WIDTH in pixels and IMAGE_LAYERS, the metals to show, are optional.
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_io/lef/sg13g2_io.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_lef $kit_dir/sg13g2_sram/lef/$sram.lef
}
read_def $::env(DEF_FILE)

set width 800
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
set layers {}
if {[info exists ::env(IMAGE_LAYERS)]} {
  set layers $::env(IMAGE_LAYERS)
}
set die [[ord::get_db_block] getDieArea]
set pixel [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron]) / $width}]

# Pads, macros and cells without fill and labels, with the chosen metals
set options [list -display_option {Layers/* false} \
  -display_option {{Misc/Instances/Names} false} \
  -display_option {{Instances/Physical/Fill cell} false}]
foreach layer $layers {
  lappend options -display_option [list Layers/$layer true]
}
save_image -resolution $pixel {*}$options $::env(IMAGE_FILE)
