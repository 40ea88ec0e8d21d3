include = ["signoff/dte_lane.limits.toml", "signoff/dte_lane_common.toml"]
design = "designs/dte_lane.json"

[files]
synth = "build/dte_lane/1_synth.v"
def = "build/dte_lane/6_final.def"
gds = "build/dte_lane/6_final.gds"

# Power on the workload run, at most 34.0 mW: release 1.2.1's 42.54 mW less 20 %, by tap reuse in
# the history reads
[[goal]]
figure = "power_mw"
max = 34.0

# Faults of the history's tap reuse, each seen to fail the bench. A fault that only adds reads
# (every read a miss, or a miss at each write-back at a delay limit) changes no output, so no bench
# through the ports can see it. The unit bench of the reuse and the project's check of the bank reads
# on the whole bench (make history-read-check) catch those.
[[fault]]
patch = "tests/faults/reuse_store_at_slot.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reuse_wrong_new_bank.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reuse_hit_not_carried.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reuse_step_sets_no_miss.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reuse_birth_sets_no_miss.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reuse_commit_not_full.patch"
fails = "bench"

# Faults of the elastic buffer's read side, caught by the clock_stop run's exact empty and full ticks
[[fault]]
patch = "tests/faults/empty_after_two_ticks.patch"
fails = "bench:run/test=clock_stop"

[[fault]]
patch = "tests/faults/full_error_late.patch"
fails = "bench:run/test=clock_stop"
