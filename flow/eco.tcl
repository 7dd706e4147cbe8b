source $::env(FLOW_DIR)/setup.tcl
flow_load 6_final {func shift} 1

# PARASITICS
extract_parasitics -ext_model_file $route_extraction_rules
write_spef $build_dir/7_eco_before.spef
read_spef $build_dir/7_eco_before.spef
flow_report 7_eco_before

# REPAIR
# Fill goes so that repairs find room; only the routes of the nets that
# they touch are redone.
remove_fillers
set_routing_layers -signal [join $route_signal_layers -]
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/7_eco_drc.rpt \
  -bottom_routing_layer Metal1 -top_routing_layer [lindex $route_signal_layers end]

# FILL AND CHECKS
# Behind detailed routing the gaps take plain fill only.
filler_placement $final_fillers
global_connect
check_placement -verbose
flow_check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
set antennas [check_antennas -report_file $build_dir/7_eco_antenna.rpt]
if {$antennas > 0} {
  flow_fail "$antennas antenna violations"
}
flow_save 7_eco

# TIMING
extract_parasitics -ext_model_file $route_extraction_rules
write_spef $build_dir/7_eco.spef
read_spef $build_dir/7_eco.spef
flow_report 7_eco
