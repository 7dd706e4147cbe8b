include = ["signoff/lapwing.limits.toml", "signoff/lapwing_chip.toml"]
design = "build/eco/src/design.json"

# Release 1.1, the metal-only ECO of the release 1.0 database. The design file and the RTL are
# the patched copies that make eco-sources writes, and the synthesized netlist is that of the
# patched RTL, so that equiv and rtl prove the patched layout equal to the fix.
[vars]
stage = "7_eco"
build = "build/lapwing"

[files]
synth = "$build/eco/1_synth.v"
def = "$build/$stage.def"
gds = "$build/7_eco.gds"

[frozen]
start = "$build/6_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "A metal-only change: the spare cells, ties and dead logic stay where release 1.0 placed them."

# ECO TARGETS
# No cell is added, removed, resized or moved, and only the 15 nets that the edit session
# touches are routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 15
