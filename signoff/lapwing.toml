include = ["signoff/lapwing.limits.toml", "signoff/chip.toml"]
design = "design.json"

# A placed database is judged by -D stage=3_place, for the checks that need no routing, and
# another build folder by -D build=FOLDER.
[vars]
stage = "6_final"
build = "build/lapwing"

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
# Power over the workload's peak-load window at the typical corner, and the
# area of every placed cell with spares, ties and the clock tree.
[[goal]]
figure = "power_mw"
max = 50.0

[[goal]]
figure = "cell_area_um2"
max = 1180000
