include = ["signoff/dte_lane_4k.limits.toml", "signoff/dte_lane_common.toml"]
design = "designs/dte_lane_4k.json"

[files]
synth = "build/dte_lane_4k/1_synth.v"
def = "build/dte_lane_4k/6_final.def"
gds = "build/dte_lane_4k/6_final.gds"

# Path 0 opening only the macros of its old taps at a commit on the tick edge, which the special run's
# move of path 0 by 2,048 samples shows
[[fault]]
patch = "tests/faults/commit_old_taps.patch"
fails = "bench:run/test=special"
