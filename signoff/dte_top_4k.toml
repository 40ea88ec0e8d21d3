include = ["signoff/dte_top_4k.limits.toml", "signoff/dte_top_common.toml"]
design = "designs/dte_top_4k.json"
# As at the base's top, every time-out is given four times its length.
patience = 4

[files]
synth = "build/dte_top_4k/1_synth.v"
def = "build/dte_top_4k/6_final.def"
gds = "build/dte_top_4k/6_final.gds"

# Partition
[[macro]]
name = "dte_lane_4k"
lef = "build/dte_lane_4k/dte_lane_4k.lef"
gds = "build/dte_lane_4k/6_final.gds"
lib = { slow = "build/dte_lane_4k/dte_lane_4k_slow.lib", typical = "build/dte_lane_4k/dte_lane_4k_typ.lib", fast = "build/dte_lane_4k/dte_lane_4k_fast.lib" }

# Decks
# The kit's extra rules are left out, as at the base's top.
[decks]
extra_rules = false

# Path 0 opening only the macros of its old taps at a commit on the tick edge, which the special run's
# move of path 0 by 2,048 samples shows
[[fault]]
patch = "tests/faults/commit_old_taps.patch"
fails = "bench:run/test=special"

# Faults of the deskew controller after a realignment, caught by the relock run's deskew steps
[[fault]]
patch = "tests/faults/skew_from_window_start.patch"
fails = "bench:run/test=relock"

[[fault]]
patch = "tests/faults/stray_drop_at_start_only.patch"
fails = "bench:run/test=relock"
