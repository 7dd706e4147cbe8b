source $::env(FLOW_DIR)/setup.tcl
flow_load 4_cts {func shift} 1

# ROUTING LAYERS
set_routing_layers -signal [join $route_signal_layers -]
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -guide_file $build_dir/5_route.guide -congestion_report_file $build_dir/5_route_congestion.rpt
estimate_parasitics -global_routing
flow_report 5_global_route

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
global_route -end_incremental
repair_antennas $route_diode
detailed_placement
check_placement -verbose
estimate_parasitics -global_routing
flow_report 5_global_route_repaired

# DECAP AND FILL
# The placement blockages have done their work, so fill reaches the rows
# under the macro halos too.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $route_fillers
global_connect
check_placement -verbose

# DETAILED ROUTE
flow_with_halos {
  detailed_route -output_drc $build_dir/5_route_drc.rpt \
    -bottom_routing_layer Metal1 -top_routing_layer [lindex $route_signal_layers end]
  set antennas [check_antennas -report_file $build_dir/5_route_antenna.rpt]
  if {$antennas > 0} {
    repair_antennas $route_diode
    detailed_route -output_drc $build_dir/5_route_drc.rpt \
      -bottom_routing_layer Metal1 -top_routing_layer [lindex $route_signal_layers end]
    set antennas [check_antennas -report_file $build_dir/5_route_antenna.rpt]
  }
}
puts "antenna violations: $antennas"

# CHECKS
global_connect
flow_check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
flow_save 5_route
extract_parasitics -ext_model_file $route_extraction_rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators
flow_report 5_route
