include = ["signoff/lapwing16_133.limits.toml", "signoff/chip.toml"]
design = "designs/lapwing16_133.json"

# lapwing16's 133 MHz grade: the same layout as lapwing16 (build/lapwing16), judged with the
# functional core clock at 7.5 ns.
# A placed database is judged by -D stage=3_place, for the checks that need no routing, and
# another build folder by -D build=FOLDER.
[vars]
stage = "6_final"
build = "build/lapwing16"

# MODES
# Both modes read the family's SDC files; the functional core clock's period is this grade's,
# 7.5 ns. The shift clock is the specification's 50 ns in both grades.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "7.5" }

# GOALS
# The derivative's power and cell area are reported, not bounded; its outline goal is in its
# locked limits.

# The 133 MHz grade keeps 5% of its period in hand at the slow corner.
[[goal]]
figure = "setup_slack_ns"
min = 0.375
