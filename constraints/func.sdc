set constraints_dir [file dirname [info script]]

source [file join $constraints_dir core_period.sdc]

# CLOCKS
create_clock -name clk -period $::core_period_ns [get_ports clk]
create_clock -name smp_clk -period 62.5 [get_ports smp_clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
source [file join $constraints_dir margins.sdc]

# TEST INPUTS
# The test inputs are tied low on the board in functional operation. The low test mode also gates the
# scan inputs and outputs in the layout, so they carry no timed path in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_in[*]}]

# INTERFACES
source [file join $constraints_dir ports_drive.sdc]
source [file join $constraints_dir ports_sample.sdc]
source [file join $constraints_dir ports_ring.sdc]
source [file join $constraints_dir reset.sdc]
source [file join $constraints_dir crossings.sdc]
