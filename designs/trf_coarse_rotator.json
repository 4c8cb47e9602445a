{
  "top": "trf_coarse_rotator",
  "files": [
    "rtl/trf_coarse_rotator.sv",
    "rtl/trf_clock_gate.sv"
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
      "rtl/trf_sram_128x64.sv",
      "rtl/trf_pending_write_buffer.sv",
      "rtl/trf_bank.sv",
      "rtl/trf_read_fine_rotator.sv",
      "rtl/trf_write_fine_rotator.sv",
      "rtl/trf_link_select.sv",
      "rtl/trf_quadrant.sv",
      "rtl/trf_reset_pipeline.sv",
      "rtl/trf_north_station.sv",
      "rtl/trf_south_station.sv",
      "rtl/trf_move_out_queue.sv",
      "rtl/trf_command_arbiter.sv",
      "rtl/trf_read_return.sv",
      "rtl/insula_trf.sv",
      "tb/insula_trf_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_coarse_rotator",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/trf_coarse_rotator/config.mk",
    "sdc": [
      "flow/trf_coarse_rotator/constraints.sdc"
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