include = ["signoff/appledore_lsu.limits.toml", "signoff/appledore_lsu.bumps.toml",
           "signoff/appledore_lsu_eco.settings.toml", "$build/eco/load_sector/frozen.toml"]
name = "appledore_lsu-eco"
design = "$build/eco/load_sector/src/design.json"
patience = 4

[vars]
build = "build"

# Both ECOs: the RTL with both patches, and its layout on that of the first ECO
[files]
synth = "$build/eco/load_sector/synth/appledore_lsu.v"
def = "$build/appledore_lsu_eco/final/appledore_lsu_eco.def"
gds = "$build/appledore_lsu_eco/final/appledore_lsu_eco.gds"

# The exceptions, the base cells that the patches remove and the new flops as clock sinks, are
# written by the ECO chain from the patches (scripts/eco_frozen.py) into the included frozen.toml
[frozen]
start = "$build/appledore_lsu/final/appledore_lsu.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the first ECO removes three cells of the base that its new logic leaves without loads, and the second ECO's LOAD_SECTOR flop joins an existing clock leaf as a new sink; every other cell of the base keeps its place, and the cells that the ECOs add are new"

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved"
max = 0
