{
  "top": "hre_top",
  "files": [
    "rtl/hre_top.v",
    "rtl/hre_ring_node.v",
    "rtl/hre_cfg_crossing.v",
    "rtl/hre_cfg_bus.v",
    "rtl/hre_sequencer.v",
    "rtl/hre_mesh_ingress.v",
    "rtl/hre_mesh_egress.v",
    "rtl/hre_sync.v",
    "rtl/hre_slice.v",
    "rtl/hre_rotate_pick.v",
    "rtl/hre_intake.v",
    "rtl/hre_slice_cfg.v",
    "rtl/hre_grant.v",
    "rtl/hre_hash.v",
    "rtl/hre_route.v",
    "rtl/hre_set_match.v",
    "rtl/hre_tracker.v",
    "rtl/hre_walker.v",
    "rtl/hre_map.v",
    "rtl/hre_map_ram.v",
    "rtl/hre_replay.v",
    "rtl/hre_replay_ram.v",
    "rtl/hre_delivery.v",
    "rtl/hre_redirected_path.v",
    "rtl/hre_fifo.v",
    "rtl/hre_drain.v",
    "rtl/hre_clock_gate.v",
    "rtl/hre_reset_sync.v",
    "rtl/hre_redirect.v",
    "rtl/hre_redirect_cfg.v",
    "rtl/hre_lane_buffer.v",
    "rtl/hre_rr_arbiter.v",
    "rtl/hre_output_port.v",
    "rtl/hre_retire_hub.v",
    "rtl/hre_drain_counter.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hre_tb",
    "files": [
      "model/hre_ref.sv",
      "tb/hre_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=epoch +seed=1",
      "+test=epoch +seed=2",
      "+test=config",
      "+test=review",
      "+test=protocol",
      "+test=reset +seed=1",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=crossing_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hre_ref.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64",
    "hre_slice",
    "hre_redirect"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hre_top/config.mk",
    "sdc": [
      "constraints/hre_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
