include = "signoff/rebinner.common.toml"
design = "design.json"

[vars]
build = "build/rebinner"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"
