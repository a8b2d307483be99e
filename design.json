{
  "top": "rcu",
  "files": ["rtl/rcu_sync.sv", "rtl/rcu_reset_sync.sv", "rtl/rcu_clock_gate.sv", "rtl/rcu_sram_1p.sv",
            "rtl/rcu_sram_2p.sv", "rtl/rcu_head_file.sv", "rtl/rcu_head_update.sv", "rtl/rcu_result_stage.sv",
            "rtl/rcu_stack_memory.sv", "rtl/rcu_pick.sv", "rtl/rcu_compact.sv", "rtl/rcu_issue_stage.sv",
            "rtl/rcu_half.sv", "rtl/rcu_spill.sv", "rtl/rcu_ring_node.sv", "rtl/rcu.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.06666, "target_ns": 1.06666},
             {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "rcu_tb", "files": ["tb/rcu_tb.sv"], "inc": [], "data": ["tb/vectors"], "seconds": 4,
            "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=branches", "+test=spill", "+test=warpsync", "+test=exits",
                         "+test=pairs", "+test=malformed", "+test=backpressure", "+test=core_reset",
                         "+test=short_resets", "+test=same_warp", "+test=worst_latency"]},
  "spec": "doc/plan.rst",
  "model": "model/rcu_model.py",
  "macros": ["fakeram7_128x64", "fakeram7_256x34", "fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/Makefile", "sdc": ["constraints/rcu_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["Control Flow Management in Modern GPUs"]}
}
