# The pin reset is asynchronous to every clock. It reaches only the reset synchronizers, so bound its
# travel to one core period and leave out hold, which the synchronizers' release makes moot.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $::core_period_ns
set_false_path -hold -from [get_ports rst_n]
