include = ["signoff/dte_top.limits.toml", "signoff/dte_top_common.toml"]
design = "design.json"

[files]
synth = "build/dte_top/1_synth.v"
def = "build/dte_top/6_final.def"
gds = "build/dte_top/6_final.gds"

# Faults
[[fault]]
patch = "tests/faults/tx_output_stage.patch"
fails = "bench"
