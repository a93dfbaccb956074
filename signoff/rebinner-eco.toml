include = "signoff/rebinner.common.toml"
design = "design.json"

[vars]
build = "build/rebinner-eco"
base = "build/rebinner"

[files]
synth = "$base/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[frozen]
start = "$base/final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "the ECO rehearsal on the base layout: a spare buffer is put on one net, which keeps the function, and only the touched nets are routed again; no wiring layer is frozen, because every new connection to a cell pin adds a V1 via, which this check counts as a change on M1; the layers below M1 are compared on the GDS by the mask check"

# The spare takes the place of no cell, so the change adds, removes, moves
# and resizes none.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
