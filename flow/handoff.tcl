source $::env(FLOW_DIR)/setup.tcl

# TYPICAL CORNER
# The typical corner is read only for the hand-off views.
set kit_liberty(typ) [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
set kit_sram_suffix(typ) typ_1p20V_25C

# ONE CORNER A SESSION
# A timing view is written in a session that has its own corner alone, so
# that no other corner's delays leak into the view's arcs.
set corner $::env(HANDOFF_CORNER)
set kit_corners [list $corner]
flow_load 6_final func 1
read_spef $build_dir/6_final_$corner.spef

set out $build_dir/handoff
file mkdir $out
write_timing_model -scene func_$corner -library_name lapwing_$corner $out/lapwing_$corner.lib

# CORNER-FREE VIEWS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/lapwing.lef
  write_verilog $out/lapwing.v
  write_verilog -include_pwr_gnd $out/lapwing_power.v
  write_sdc -mode func $out/lapwing_func.sdc
}
