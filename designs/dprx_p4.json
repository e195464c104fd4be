{
  "top": "dprx_p4",
  "files": [
    "rtl/dprx_pkg.sv",
    "rtl/dprx_fec_pkg.sv",
    "rtl/dprx_fec_tables_pkg.sv",
    "rtl/dprx_clock_gate.sv",
    "rtl/dprx_core_status.sv",
    "rtl/dprx_deskew.sv",
    "rtl/dprx_deskew_lane.sv",
    "rtl/dprx_fec_correct.sv",
    "rtl/dprx_fec_decoder.sv",
    "rtl/dprx_fec_solver.sv",
    "rtl/dprx_fec_syndrome.sv",
    "rtl/dprx_lane_descrambler.sv",
    "rtl/dprx_lane_frontend.sv",
    "rtl/dprx_lane_gearbox.sv",
    "rtl/dprx_mtp_framer.sv",
    "rtl/dprx_pipe_flush.sv",
    "rtl/dprx_ram_256x34.sv",
    "rtl/dprx_regs.sv",
    "rtl/dprx_repacker.sv",
    "rtl/dprx_reset_sync.sv",
    "rtl/dprx_rf_128x64.sv",
    "rtl/dprx_rf_64x64.sv",
    "rtl/dprx_stream_fifo.sv",
    "rtl/dprx_stream_pipe.sv",
    "rtl/dprx_sync.sv",
    "rtl/dprx_unpacker.sv",
    "rtl/dprx.sv",
    "rtl/dprx_p4.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "clk_axi",
      "period_ns": 1.7776,
      "target_ns": 1.7776
    },
    {
      "port": "clk_pix",
      "period_ns": 1.6666,
      "target_ns": 1.6666
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dprx_tb",
    "files": [
      "tb/dprx_tb_pkg.sv",
      "tb/dprx_tb_clocks.sv",
      "tb/dprx_tb_axi.sv",
      "tb/dprx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fec",
      "+test=skew",
      "+test=skew_limit",
      "+test=act",
      "+test=bpc",
      "+test=overflow",
      "+test=disable",
      "+test=resets",
      "+test=header_error",
      "+test=latency",
      "+test=lock"
    ],
    "defines": [
      "DPRX_TOP=dprx_p4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dprx_receiver.py",
  "macros": [
    "fakeram7_256x34",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dprx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
