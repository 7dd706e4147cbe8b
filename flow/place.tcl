source $::env(FLOW_DIR)/setup.tcl
flow_load 2_floorplan func
flow_check_macros

# GLOBAL PLACEMENT
# The buffers that synthesis chose for fanout, without places, go first, and
# repair buffers the placed nets again. A first placement for wire length
# alone orders the scan chains and places the trees of the scan enable and
# the resets and the tie cells. The timing-driven pass then goes on from it.
remove_buffers
global_placement -density $place_density -random_seed $place_seed
source $flow_dir/scan_stitch.tcl
source $flow_dir/reset_tree.tcl
source $flow_dir/ties.tcl
global_connect
global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed

# REPAIR AND DETAILED PLACEMENT
# The detailed placer takes a partial blockage for a hard one and would empty
# the macro channels, so those blockages go once global placement has spread
# the cells at their lower density.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
flow_check_supplies
flow_check_macros
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# DENSITY MAP
# Cell area over row area in bins of 100 um, in tenths, north at the top;
# a dot marks a bin without rows.
set block [ord::get_db_block]
set bin [expr {100 * [$block getDbUnitsPerMicron]}]
set core [$block getCoreArea]
set columns [expr {([$core dx] + $bin - 1) / $bin}]
set lines [expr {([$core dy] + $bin - 1) / $bin}]
array set row_area {}
array set cell_area {}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x / $bin + 1) * $bin}]} {
    set column [expr {($x - [$core xMin]) / $bin}]
    set line [expr {([$box yMin] - [$core yMin]) / $bin}]
    set right [expr {min([$box xMax], ($x / $bin + 1) * $bin)}]
    set key $column,$line
    set row_area($key) [expr {[info exists row_area($key)] ? $row_area($key) : 0.0}]
    set row_area($key) [expr {$row_area($key) + double($right - $x) * [$box dy]}]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" && ![string match CORE_* [[$inst getMaster] getType]]} {
    continue
  }
  set box [$inst getBBox]
  set key [expr {([$box xCenter] - [$core xMin]) / $bin}],[expr {([$box yCenter] - [$core yMin]) / $bin}]
  set cell_area($key) [expr {([info exists cell_area($key)] ? $cell_area($key) : 0.0) + double([$box dx]) * [$box dy]}]
}
for {set line [expr {$lines - 1}]} {$line >= 0} {incr line -1} {
  set text ""
  for {set column 0} {$column < $columns} {incr column} {
    set key $column,$line
    if {![info exists row_area($key)] || $row_area($key) < 0.1 * $bin * $bin} {
      append text "."
    } else {
      set used [expr {([info exists cell_area($key)] ? $cell_area($key) : 0.0) / $row_area($key)}]
      append text [expr {$used >= 0.95 ? "#" : int($used * 10 + 0.5)}]
    }
  }
  puts "density $text"
}

flow_save 3_place
