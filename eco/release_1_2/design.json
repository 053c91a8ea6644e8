{
  "top": "sandpiper_tlb",
  "files": [
    "build/eco/release_1_2/src/rtl/tlb_pkg.sv",
    "build/eco/release_1_2/src/rtl/tlb_sync.sv",
    "build/eco/release_1_2/src/rtl/tlb_reset_sync.sv",
    "build/eco/release_1_2/src/rtl/tlb_clock_gate.sv",
    "build/eco/release_1_2/src/rtl/tlb_clock_mux.sv",
    "build/eco/release_1_2/src/rtl/tlb_delay_line.sv",
    "build/eco/release_1_2/src/rtl/tlb_sram_128x64.sv",
    "build/eco/release_1_2/src/rtl/tlb_sram_256x64.sv",
    "build/eco/release_1_2/src/rtl/tlb_regfile_64x64.sv",
    "build/eco/release_1_2/src/rtl/tlb_passthru.sv",
    "build/eco/release_1_2/src/rtl/tlb_port.sv",
    "build/eco/release_1_2/src/rtl/tlb_xbar.sv",
    "build/eco/release_1_2/src/rtl/tlb_bank.sv",
    "build/eco/release_1_2/src/rtl/tlb_walker.sv",
    "build/eco/release_1_2/src/rtl/tlb_walk_unit.sv",
    "build/eco/release_1_2/src/rtl/tlb_replay.sv",
    "build/eco/release_1_2/src/rtl/tlb_cmd.sv",
    "build/eco/release_1_2/src/rtl/tlb_regs.sv",
    "build/eco/release_1_2/src/rtl/sandpiper_tlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_sandpiper",
    "files": [
      "build/eco/release_1_2/src/model/tlb_ref_pkg.sv",
      "build/eco/release_1_2/src/tb/tb_ahb_master.sv",
      "build/eco/release_1_2/src/tb/tb_sandpiper.sv"
    ],
    "inc": [],
    "data": [
      "views/release_1_2/sandpiper_tlb.scan_map.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=utlb_hit_rate",
      "+test=mtlb_hit_rate",
      "+test=utlb_hit_latency",
      "+test=mtlb_hit_latency",
      "+test=workload",
      "+test=shift +scan_map=views/release_1_2/sandpiper_tlb.scan_map.txt",
      "+test=faults",
      "+test=invalidate",
      "+test=collide",
      "+test=random +seed=1",
      "+test=resets +seed=3 +verilator+rand+reset+2",
      "+test=random +seed=2 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/release_1_2/src/model/tlb_ref_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mtlb_hit_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
