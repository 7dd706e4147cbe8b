include = ["signoff/lapwing.limits.toml", "signoff/lapwing_chip.toml"]
design = "design.json"

# Release 1.0 as routed. A placed database is judged by -D stage=3_place, for the checks that
# need no routing, and another build folder by -D build=FOLDER.
[vars]
stage = "6_final"
build = "build/lapwing"

[files]
synth = "$build/1_synth.v"
def = "$build/$stage.def"
gds = "$build/6_final.gds"
