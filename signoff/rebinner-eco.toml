include = "signoff/rebinner.common.toml"
design = "$source/design.json"

[vars]
build = "build/rebinner-eco"
# the patched copy, which the faulty copies of the layout share
source = "build/rebinner-eco/source"
base = "build/rebinner"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[frozen]
start = "$base/final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "metal revision 1 on the base layout: the saturation flags are built from spare cells and the revision's tie pair, and only the nets whose pins change are routed again; no wiring layer is frozen, because every new connection to a cell pin adds a V1 via, which this check counts as a change on M1, and M1 is a metal mask of the revision; the layers below M1 are compared on the GDS by the mask check"

# The frozen check counts the revision's high tie, whose output the base
# leaves open, as a cell added and the low tie beside it as one removed. No
# cell is placed, moved or resized, which base_layers holds.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.snapshot_saturation_n_*"]
reason = "the core's copy of the saturation flags is held stable from before the snapshot toggle that the register side synchronizes until its acknowledge, as the fill error copy is"
