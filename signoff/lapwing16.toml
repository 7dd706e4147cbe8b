include = ["signoff/lapwing16.limits.toml", "signoff/chip.toml"]
design = "designs/lapwing16.json"

# A placed database is judged by -D stage=3_place, for the checks that need no routing, and
# another build folder by -D build=FOLDER.
[vars]
stage = "6_final"
build = "build/lapwing16"

# GOALS
# The derivative's power and cell area are reported, not bounded; its outline goal is
# locked once its die is fixed.

# Outline fixed at RTL freeze: 2,600 um square die, core at 56% utilization.
[[goal]]
figure = "die_area_um2"
max = 6760000
