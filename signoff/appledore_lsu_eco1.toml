include = ["signoff/appledore_lsu.limits.toml", "signoff/appledore_lsu.bumps.toml",
           "signoff/appledore_lsu_eco.settings.toml", "$build/eco/writeback_credits/frozen.toml"]
name = "appledore_lsu-eco1"
design = "$build/eco/writeback_credits/src/design.json"
patience = 4

[vars]
build = "build"

# The first ECO alone, for its own figures
[files]
synth = "$build/eco/writeback_credits/synth/appledore_lsu.v"
def = "$build/appledore_lsu_eco1/final/appledore_lsu_eco1.def"
gds = "$build/appledore_lsu_eco1/final/appledore_lsu_eco1.gds"

# The exceptions, the base cells that the patches remove and the new flops as clock sinks, are
# written by the ECO chain from the patches (scripts/eco_frozen.py) into the included frozen.toml
[frozen]
start = "$build/appledore_lsu/final/appledore_lsu.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the first ECO removes three cells of the base that its new logic leaves without loads; every other cell of the base keeps its place, and the cells that the ECO adds are new"

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 0
