source $::env(FLOW_DIR)/setup.tcl

# TYPICAL CORNER
# The typical corner is read only for the hand-off views.
set kit_liberty(typ) [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
set kit_sram_suffix(typ) typ_1p20V_25C

set out $build_dir/handoff
file mkdir $out
set view $::env(HANDOFF_VIEW)

# CONSTRAINTS
# A grade's SDC views are its modes as sign-off reads them: the constraints
# unchanged, at the grade's core period.
if {$view eq "constraints"} {
  set ::env(CORE_PERIOD_NS) $::env(HANDOFF_PERIOD)
  set kit_corners [list slow]
  flow_load 6_final {func shift} 1
  write_sdc -mode func $out/$::env(HANDOFF_GRADE)_func.sdc
  write_sdc -mode shift $out/$::env(HANDOFF_GRADE)_shift.sdc
  exit
}

# NETLISTS
if {$view eq "netlists"} {
  set kit_corners [list slow]
  flow_load 6_final {func shift} 1
  write_abstract_lef -bloat_occupied_layers $out/$design_top.lef
  # Bond pads, pad fillers and corner cells have neither function nor timing view.
  set physical_only {bondpad_70x70 sg13g2_Filler* sg13g2_Corner}
  write_verilog -remove_cells $physical_only $out/$design_top.v
  write_verilog -include_pwr_gnd -remove_cells $physical_only $out/${design_top}_power.v
  exit
}

# ONE CORNER A SESSION
# A timing view is written in a session that has its own corner alone, so
# that no other corner's delays leak into the view's arcs.
set corner [lindex [split $view _] 0]
if {![info exists kit_liberty($corner)]} {
  flow_fail "no Liberty files for the corner $view"
}
set kit_corners [list $corner]

# The timing views are written from a copy of the constraints without
# set_driving_cell. The model writer adds a clock port's driving cell into
# every arc, which would make the views' hold checks look better than the
# chip's own.
set view_sdc_dir [file normalize $build_dir/handoff_constraints/$corner]
file mkdir $view_sdc_dir
foreach file [glob $project_dir/constraints/*.sdc] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all -line {^[ \t]*set_driving_cell[^\n]*$} $text {} text
  set handle [open $view_sdc_dir/[file tail $file] w]
  puts -nonewline $handle $text
  close $handle
}
set ::env(FLOW_SDC) $view_sdc_dir/func.sdc
flow_load 6_final func 1
read_spef -corner func_$corner $build_dir/6_final_$corner.spef

write_timing_model -scene func_$corner -library_name ${design_top}_$view $out/${design_top}_$view.lib
