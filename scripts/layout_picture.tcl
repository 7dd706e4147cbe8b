# Usage: QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl, with DEF_FILE and
# IMAGE_FILE set; IMAGE_WIDTH in pixels, IMAGE_LAYERS (the layers to show), IMAGE_AREA (x1 y1 x2 y2
# in um) and IMAGE_NETS (nets to highlight, from a file of names) are optional.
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
# Highlighted nets need the GUI (openroad -gui). Without an area, the picture
# frames their pins with a margin of 20 um.
if {[info exists ::env(IMAGE_NETS)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $::env(IMAGE_NETS)]
  set frame {}
  foreach name [split [string trim [read $handle]] \n] {
    select -type Net -name $name -highlight 0
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$frame eq ""} {
        set frame $corners
      }
      lassign $frame x1 y1 x2 y2
      set frame [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
  }
  close $handle
  if {![info exists ::env(IMAGE_AREA)] && $frame ne ""} {
    lassign $frame x1 y1 x2 y2
    set ::env(IMAGE_AREA) [list [expr {double($x1) / $dbu - 20}] [expr {double($y1) / $dbu - 20}] \
      [expr {double($x2) / $dbu + 20}] [expr {double($y2) / $dbu + 20}]]
  }
}
if {[info exists ::env(IMAGE_AREA)]} {
  lappend options -area $::env(IMAGE_AREA)
}
set raw_file [file rootname $::env(IMAGE_FILE)]_raw.png
save_image -width $width {*}$options $raw_file

# The rendered picture holds tens of thousands of blended colours; a palette
# of 32 keeps it small enough for the repository.
exec python3 $project_dir/scripts/png_palette.py $raw_file $::env(IMAGE_FILE) >@ stdout
file delete $raw_file
