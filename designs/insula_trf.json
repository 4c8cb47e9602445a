{
  "top": "insula_trf",
  "files": [
    "rtl/trf_clock_gate.sv",
    "rtl/trf_sram_128x64.sv",
    "rtl/trf_pending_write_buffer.sv",
    "rtl/trf_bank.sv",
    "rtl/trf_read_fine_rotator.sv",
    "rtl/trf_write_fine_rotator.sv",
    "rtl/trf_link_select.sv",
    "rtl/trf_quadrant.sv",
    "rtl/trf_coarse_rotator.sv",
    "rtl/trf_reset_pipeline.sv",
    "rtl/trf_north_station.sv",
    "rtl/trf_south_station.sv",
    "rtl/trf_move_out_queue.sv",
    "rtl/trf_command_arbiter.sv",
    "rtl/trf_read_return.sv",
    "rtl/insula_trf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "insula_trf_tb",
    "files": [
      "tb/insula_trf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=rotations",
      "+test=dependent",
      "+test=zeroing",
      "+test=shapes",
      "+test=south",
      "+test=reset_traffic",
      "+test=reset_minimum",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/insula_trf_model.py",
  "macros": [
    "fakeregfile_128x64",
    "trf_quadrant",
    "trf_coarse_rotator"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/insula_trf/config.mk",
    "sdc": [
      "flow/insula_trf/constraints.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}