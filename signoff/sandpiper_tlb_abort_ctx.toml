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
