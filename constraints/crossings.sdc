# Paths between the three clocks end only in synchronizers or in registers that a synchronized
# handshake or Gray pointer qualifies. Each is bounded to one core period, so that the bits of a
# pointer or held word arrive within one cycle of the fastest clock, and hold has no meaning
# between unrelated clocks.

# SAMPLE AND CORE CLOCKS
# FIFO Gray pointers, ready flags and words, reset states and the BIST busy level.
set_max_delay -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk] $::core_period_ns
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks smp_clk] $::core_period_ns
set_false_path -hold -from [get_clocks clk] -to [get_clocks smp_clk]

# RING AND CORE CLOCKS
# Register and BIST handshakes with their held address, data and status, soft resets, reset
# states and the interrupt level.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $::core_period_ns
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $::core_period_ns
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# RING AND SAMPLE CLOCKS
# The sample soft reset and the sample domain's reset state.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks smp_clk] $::core_period_ns
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks smp_clk]
set_max_delay -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks ring_clk] $::core_period_ns
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks ring_clk]
