name = "sandpiper_tlb-$workload"
include = ["signoff/sandpiper_tlb.limits.toml", "signoff/workload_$workload.limits.toml", "signoff/power_$workload.toml",
           "signoff/design.toml"]
design = "design.json"
# the timing audit walks every port and exception in both modes; the shift ports took 110 minutes
# of a whole run here, against a time-out of 120 at patience 2, and the release run times both
# workloads side by side on half the cores each
patience = 4

[vars]
workload = "func"
layout = "build/flow/6_final"

[files]
synth = "build/synth/sandpiper_tlb.v"
def = "$layout.def"
gds = "$layout.gds"

# hand-off views of the release, rebuilt by make views
[[rebuilt]]
committed = "views/sandpiper_tlb_*.lib"
built = "build/views/sandpiper_tlb_*.lib"

[[rebuilt]]
committed = "views/sandpiper_tlb_*.sdc"
built = "build/views/sandpiper_tlb_*.sdc"

[[rebuilt]]
committed = "views/sandpiper_tlb.lef"
built = "build/views/sandpiper_tlb.lef"

[[rebuilt]]
committed = "views/sandpiper_tlb.pins.txt"
built = "build/views/sandpiper_tlb.pins.txt"

[[rebuilt]]
committed = "views/sandpiper_tlb.scan_map.txt"
built = "build/views/sandpiper_tlb.scan_map.txt"
