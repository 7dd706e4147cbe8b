# CORE PERIOD
# The functional core clock's period in nanoseconds is the one variable of the constraints, set in
# the environment as CORE_PERIOD_NS: 8.474 for the 118 MHz grade of both chips and 7.5 for
# lapwing16's 133 MHz grade. The layout flow takes it from the level's settings and the sign-off
# command from each grade's modes. The clock, the crossing bounds and the pin reset bound follow it.
if {![info exists ::env(CORE_PERIOD_NS)] || ![string is double -strict $::env(CORE_PERIOD_NS)]
    || $::env(CORE_PERIOD_NS) <= 0} {
  error "CORE_PERIOD_NS is not set to a period in nanoseconds"
}
set ::core_period_ns $::env(CORE_PERIOD_NS)
