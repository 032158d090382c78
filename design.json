{
  "top": "ullapool",
  "files": [
    "rtl/ullapool.sv",
    "rtl/ullapool_channel_buffer.sv",
    "rtl/ullapool_clock_gate.sv",
    "rtl/ullapool_coef_convert.sv",
    "rtl/ullapool_coef_store.sv",
    "rtl/ullapool_config_core.sv",
    "rtl/ullapool_cos_rom.sv",
    "rtl/ullapool_factor_store.sv",
    "rtl/ullapool_idft.sv",
    "rtl/ullapool_lane.sv",
    "rtl/ullapool_ldl.sv",
    "rtl/ullapool_matrix_array.sv",
    "rtl/ullapool_output_stage.sv",
    "rtl/ullapool_recip.sv",
    "rtl/ullapool_recip_seed_rom.sv",
    "rtl/ullapool_regfile_64x64.sv",
    "rtl/ullapool_report_slice.sv",
    "rtl/ullapool_reset_sync.sv",
    "rtl/ullapool_ring.sv",
    "rtl/ullapool_solve_queue.sv",
    "rtl/ullapool_sram_128x64.sv",
    "rtl/ullapool_sram_256x64.sv",
    "rtl/ullapool_sync_bit.sv",
    "rtl/ullapool_unpacker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "ullapool_tb",
    "files": [
      "tb/ullapool_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +ready=always",
      "+test=ready_sweep +ready=sweep",
      "+test=locked +ready=random +seed=3",
      "+test=exponents +ready=always",
      "+test=core_reset +ready=random +seed=5",
      "+test=ring_reset +ready=always",
      "+test=mid_reset +ready=random +seed=13",
      "+test=invalid +ready=always",
      "+test=pivot +ready=random +seed=11",
      "+test=stall +ready=stall",
      "+test=random +ready=random +seed=7",
      "+test=ring +ready=always"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ullapool_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_subband",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
