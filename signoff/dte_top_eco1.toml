include = ["signoff/dte_top.limits.toml", "signoff/dte_top_common.toml"]
design = "eco/design.json"

# The patched RTL's netlist is the reference, and the layout is release 1.0's routed top after the ECO
[files]
synth = "build/dte_top_eco1/1_synth.v"
def = "build/dte_top_eco1/6_final.def"
gds = "build/dte_top_eco1/6_final.gds"

# Decks
# The kit's extra rules are left out at this size, as a release run of over 10,000 cells leaves them
# out; the main rules run in full over the whole die.
[decks]
extra_rules = false

# The ECO's start is release 1.0's routed top as it stands before fill. Two gates of the read-data
# multiplexer go, since bits 16 and 17 of that multiplexer now carry ERRORS flags too.
[frozen]
start = "build/dte_top/5_2_route.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["_15003_", "_15014_"]
reason = """a functional ECO on the signed-off top, in which the ports, the outline and every placed cell
of release 1.0 stay, but for two read-data gates of ERRORS bits 16 and 17 that the netlist change
replaces"""

# Goals of the ECO, set before it was first run on the layout: the netlist change alone (8 flops and
# 33 gates, which give 107 nets other pins), four clock leaf buffers and an allowance of 15 cells
# for repair; each new cell's nets and up to twice as many of their neighbours routed again.
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 300

# Faults of the flags, planted in the patched copy of the RTL
[[fault]]
patch = "tests/faults/eco_capture_unstrobed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_flag_tied_low.patch"
fails = "bench"
