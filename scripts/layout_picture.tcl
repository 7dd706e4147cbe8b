# Usage: QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl, with DEF_FILE and
# IMAGE_FILE set; IMAGE_WIDTH in pixels and IMAGE_LAYERS, the layers to show, are optional.
set project_dir [file normalize [file dirname [info script]]/..]
source $project_dir/flow/lapwing.cfg.tcl

read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef $kit_io_lef
read_lef $kit_bondpad_lef
foreach sram $kit_srams {
  read_lef $kit_dir/sg13g2_sram/lef/$sram.lef
}
read_def $::env(DEF_FILE)

set width 1000
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}

# Macros show filled by their Metal3 blockage with the Metal5 grid over them,
# and the core grid by its TopMetal1 straps alone. Cells show as outlines.
# Signal wires, fill and the TopMetal2 straps would cover everything else.
set layers {Metal3 Metal5 TopMetal1}
if {[info exists ::env(IMAGE_LAYERS)]} {
  set layers $::env(IMAGE_LAYERS)
}
set options [list -display_option {Layers/* false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {{Misc/Instances/Names} false} \
  -display_option {{Instances/Physical/Fill cell} false}]
foreach layer $layers {
  lappend options -display_option [list Layers/$layer true]
}
set raw_file [file rootname $::env(IMAGE_FILE)]_raw.png
save_image -width $width {*}$options $raw_file

# The rendered picture holds tens of thousands of blended colours; a palette
# of 32 keeps it small enough for the repository.
exec python3 $project_dir/scripts/png_palette.py $raw_file $::env(IMAGE_FILE) >@ stdout
file delete $raw_file
