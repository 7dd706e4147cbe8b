source $::env(FLOW_DIR)/setup.tcl
flow_load 5_route {func shift} 1

# FILL
# Gaps left behind detailed routing take plain fill only; decap there would
# break the Metal1 rules against the routed wires.
filler_placement $final_fillers
global_connect
check_placement -verbose

# CHECKS
flow_check_supplies
flow_check_macros
check_power_grid -net VDD
check_power_grid -net VSS
set antennas [check_antennas -report_file $build_dir/6_final_antenna.rpt]
if {$antennas > 0} {
  flow_fail "$antennas antenna violations"
}
flow_save 6_final

# TIMING
extract_parasitics -ext_model_file $route_extraction_rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
flow_report 6_final
