set constraints_dir [file dirname [info script]]

# CLOCKS
create_clock -name clk -period 50.0 [get_ports clk]
source [file join $constraints_dir margins.sdc]

# TEST INPUTS
# Test mode stays high for the whole test, and its clock multiplexers put every register on clk.
set_case_analysis 1 [get_ports test_mode]
# The tester holds reset released while the chains shift, and the reset multiplexers pass it straight through.
set_case_analysis 1 [get_ports rst_n]

# INTERFACES
source [file join $constraints_dir ports_drive.sdc]
source [file join $constraints_dir ports_scan_shift.sdc]
