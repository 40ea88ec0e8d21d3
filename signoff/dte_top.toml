include = ["signoff/dte_top.limits.toml", "signoff/dte_top_common.toml"]
design = "design.json"
# The mutant check's proofs at this level end at their limits of 20 s (proof) and 23 s (spread) of
# processor time with no result for mutants 0, 18, 25, 27 and 29, so every time-out is given four times
# its length. Runs with 4 and with 10 left those two limits at 20 s and 23 s (runs/r28).
patience = 4

[files]
synth = "build/dte_top/1_synth.v"
def = "build/dte_top/6_final.def"
gds = "build/dte_top/6_final.gds"

# Power on the workload run, at most 147.0 mW: four partitions at their goal of 34.0 mW and the top's
# own 10.32 mW of release 1.2.1, with 0.68 mW to spare
[[goal]]
figure = "power_mw"
max = 147.0

# Partition
[[macro]]
name = "dte_lane"
lef = "build/dte_lane/dte_lane.lef"
gds = "build/dte_lane/6_final.gds"
lib = { slow = "build/dte_lane/dte_lane_slow.lib", typical = "build/dte_lane/dte_lane_typ.lib", fast = "build/dte_lane/dte_lane_fast.lib" }

# Decks
# The kit's extra rules are left out at this size, as a release run of over 10,000 cells leaves them
# out; the main rules run in full over the whole die.
[decks]
extra_rules = false

# Faults
[[fault]]
patch = "tests/faults/tx_output_stage.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flag_capture_unstrobed.patch"
fails = "bench:run/test=clip"

[[fault]]
patch = "tests/faults/flag_tied_low.patch"
fails = "bench:run/test=clip"

[[fault]]
patch = "tests/faults/strobe_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_unstrobed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_stuck_low.patch"
fails = "bench"

# Faults of the deskew controller, caught by the relock run's exact RELEASE_TICK and SKEW checks
[[fault]]
patch = "tests/faults/skew_at_release.patch"
fails = "bench:run/test=relock"

[[fault]]
patch = "tests/faults/release_at_three_entries.patch"
fails = "bench:run/test=relock"

# Faults of the deskew controller after a realignment, caught by the relock run's deskew steps
[[fault]]
patch = "tests/faults/skew_from_window_start.patch"
fails = "bench:run/test=relock"

[[fault]]
patch = "tests/faults/stray_drop_at_start_only.patch"
fails = "bench:run/test=relock"
