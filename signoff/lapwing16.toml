include = ["signoff/lapwing16.limits.toml", "signoff/chip.toml"]
design = "designs/lapwing16.json"

# A placed database is judged by -D stage=3_place, for the checks that need no routing, and
# another build folder by -D build=FOLDER.
[vars]
stage = "6_final"
build = "build/lapwing16"

# MODES
# Both modes read the family's SDC files; the functional core clock's period is this grade's.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "8.474" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "8.474" }

# GOALS
# The derivative's power and cell area are reported, not bounded; its outline goal is in its
# locked limits.

# The layout is closed at 7.5 ns for the 133 MHz grade, and keeps this much at 118 MHz.
[[goal]]
figure = "setup_slack_ns"
min = 0.43
