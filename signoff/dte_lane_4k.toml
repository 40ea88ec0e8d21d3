include = ["signoff/dte_lane_4k.limits.toml", "signoff/dte_lane_common.toml"]
design = "designs/dte_lane_4k.json"

[files]
synth = "build/dte_lane_4k/1_synth.v"
def = "build/dte_lane_4k/6_final.def"
gds = "build/dte_lane_4k/6_final.gds"
