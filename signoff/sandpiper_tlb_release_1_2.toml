name = "sandpiper_tlb_release_1_2-$workload"
include = ["signoff/sandpiper_tlb.limits.toml", "signoff/workload_$workload.limits.toml", "signoff/power_release_1_2_$workload.toml",
           "signoff/design.toml"]
design = "eco/release_1_2/design.json"
# as for release 1.0: the shift-mode timing audit is the longest item
patience = 4

[vars]
workload = "func"
layout = "build/eco/release_1_2/flow/6_final"

[files]
synth = "build/eco/release_1_2/synth/sandpiper_tlb.v"
def = "$layout.def"
gds = "$layout.gds"

# hand-off views of the release, rebuilt by make views
[[rebuilt]]
committed = "views/release_1_2/sandpiper_tlb_*.lib"
built = "build/eco/release_1_2/views/sandpiper_tlb_*.lib"

[[rebuilt]]
committed = "views/release_1_2/sandpiper_tlb_*.sdc"
built = "build/eco/release_1_2/views/sandpiper_tlb_*.sdc"

[[rebuilt]]
committed = "views/release_1_2/sandpiper_tlb.lef"
built = "build/eco/release_1_2/views/sandpiper_tlb.lef"

[[rebuilt]]
committed = "views/release_1_2/sandpiper_tlb.pins.txt"
built = "build/eco/release_1_2/views/sandpiper_tlb.pins.txt"

[[rebuilt]]
committed = "views/release_1_2/sandpiper_tlb.scan_map.txt"
built = "build/eco/release_1_2/views/sandpiper_tlb.scan_map.txt"
