include = ["signoff/dte_top.limits.toml", "signoff/dte_top_common.toml"]
design = "eco/design.json"

# The patched RTL's netlist is the reference, and the layout is release 1.2's filled final top after
# the metal-only change
[files]
synth = "build/dte_top_eco2/1_synth.v"
def = "build/dte_top_eco2/6_final.def"
gds = "build/dte_top_eco2/6_final.gds"

# Decks
# The kit's extra rules are left out at this size, as a release run of over 10,000 cells leaves them
# out; the main rules run in full over the whole die.
[decks]
extra_rules = false

# The change rewires spare cells of release 1.2's final top and routes their nets again, so every
# instance, fill included, keeps its master, place and orientation, and the clock tree, the pins and
# the outline stay as released.
[frozen]
start = "build/dte_top/6_final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]

# Goals of the change, set before its first sign-off run. Its own nets are at most 50: 14 that it
# adds, 18 of the start that gain or lose pins (the decode, the table read flag, the four capture and
# four strobe registers, the four spare flops' scan outputs and the four joined read-data nets) and
# at most 18 tie nets of the six spare groups it takes from. The allowance is two neighbours for
# each of those, which the router moves out of its way: the one-bit trial's first layout, routed in
# full, moved 23 for 16.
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

[[goal]]
figure = "nets_rerouted"
max = 150

# Faults of the live clip bits, planted in the patched copy of the RTL
[[fault]]
patch = "tests/faults/eco_clip_unstrobed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_clip_stuck_low.patch"
fails = "bench"
