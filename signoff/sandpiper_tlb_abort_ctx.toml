name = "sandpiper_tlb_abort_ctx-$workload"
include = ["signoff/sandpiper_tlb.limits.toml", "signoff/workload_$workload.limits.toml", "signoff/power_$workload.toml",
           "signoff/design.toml"]
design = "eco/abort_ctx/design.json"
# as for release 1.0: the shift-mode timing audit is the longest item
patience = 4

[vars]
workload = "func"
layout = "build/eco/abort_ctx/layout/3_final"

[files]
synth = "build/eco/abort_ctx/synth/sandpiper_tlb.v"
def = "$layout.def"
gds = "$layout.gds"

# the ECO starts from the routed 1.0 database and keeps its ports, pins, outline, clock tree and
# placement
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_085033_", "_085035_", "_085036_", "_085037_", "_085038_", "_085039_", "_085040_", "_085075_", "_085076_",
          "_085077_", "_085754_", "_086169_"]
reason = "the twelve gates of the 1.0 next-state logic of u_cmd.state, u_cmd.scan_start, u_cmd.base_we and u_replay.check_* that feed nothing once those registers take their release 1.1 logic; the ECO removes them"

# goals of the ECO, from its trial round on a scratch copy (run eco_trial_abort_ctx), set before the
# sign-off run and not raised after it
# No placed cell of 1.0 may move.
[[goal]]
figure = "cells_moved"
max = 0

# The trial added the patch's 24 gates; the repair sized three of them and added no buffer, and the
# antenna repair added no diode. Four more allow for a hold or repair buffer or a diode on a rerun
# of the router that finds its routes in another order.
[[goal]]
figure = "cells_added"
max = 28

# The removed gates are those that the patch leaves without loads, fixed by the two netlists.
[[goal]]
figure = "cells_removed"
max = 12

# Resizing of 1.0 cells is not part of the ECO; the repair holds every one of them.
[[goal]]
figure = "cells_resized"
max = 0

# The trial rerouted 98 nets: the 80 nets whose pins the edit changed, 11 after the repair of the
# added gates, and neighbours that the router moved. About 10% is left for a router that moves
# more neighbours on a rerun.
[[goal]]
figure = "nets_rerouted"
max = 108

# hand-off views of release 1.1: the timing models are its own, the abstract, pin order and scan
# map are those of release 1.0
[[rebuilt]]
committed = "views/abort_ctx/sandpiper_tlb_*.lib"
built = "build/eco/abort_ctx/views/sandpiper_tlb_*.lib"

[[rebuilt]]
committed = "views/abort_ctx/sandpiper_tlb_*.sdc"
built = "build/eco/abort_ctx/views/sandpiper_tlb_*.sdc"

[[rebuilt]]
committed = "views/sandpiper_tlb.lef"
built = "build/eco/abort_ctx/views/sandpiper_tlb.lef"

[[rebuilt]]
committed = "views/sandpiper_tlb.pins.txt"
built = "build/eco/abort_ctx/views/sandpiper_tlb.pins.txt"

[[rebuilt]]
committed = "views/sandpiper_tlb.scan_map.txt"
built = "build/eco/abort_ctx/views/sandpiper_tlb.scan_map.txt"
