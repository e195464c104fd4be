{
  "top": "dprx",
  "files": [
    "build/dprx_eco1/src/rtl/dprx_pkg.sv",
    "build/dprx_eco1/src/rtl/dprx_fec_pkg.sv",
    "build/dprx_eco1/src/rtl/dprx_fec_tables_pkg.sv",
    "build/dprx_eco1/src/rtl/dprx_clock_gate.sv",
    "build/dprx_eco1/src/rtl/dprx_core_status.sv",
    "build/dprx_eco1/src/rtl/dprx_deskew.sv",
    "build/dprx_eco1/src/rtl/dprx_deskew_lane.sv",
    "build/dprx_eco1/src/rtl/dprx_fec_correct.sv",
    "build/dprx_eco1/src/rtl/dprx_fec_decoder.sv",
    "build/dprx_eco1/src/rtl/dprx_fec_solver.sv",
    "build/dprx_eco1/src/rtl/dprx_fec_syndrome.sv",
    "build/dprx_eco1/src/rtl/dprx_lane_descrambler.sv",
    "build/dprx_eco1/src/rtl/dprx_lane_frontend.sv",
    "build/dprx_eco1/src/rtl/dprx_lane_gearbox.sv",
    "build/dprx_eco1/src/rtl/dprx_mtp_framer.sv",
    "build/dprx_eco1/src/rtl/dprx_pipe_flush.sv",
    "build/dprx_eco1/src/rtl/dprx_ram_256x34.sv",
    "build/dprx_eco1/src/rtl/dprx_regs.sv",
    "build/dprx_eco1/src/rtl/dprx_repacker.sv",
    "build/dprx_eco1/src/rtl/dprx_reset_sync.sv",
    "build/dprx_eco1/src/rtl/dprx_rf_128x64.sv",
    "build/dprx_eco1/src/rtl/dprx_rf_64x64.sv",
    "build/dprx_eco1/src/rtl/dprx_stream_fifo.sv",
    "build/dprx_eco1/src/rtl/dprx_stream_pipe.sv",
    "build/dprx_eco1/src/rtl/dprx_sync.sv",
    "build/dprx_eco1/src/rtl/dprx_unpacker.sv",
    "build/dprx_eco1/src/rtl/dprx.sv"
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
      "build/dprx_eco1/src/tb/dprx_tb_pkg.sv",
      "build/dprx_eco1/src/tb/dprx_tb_clocks.sv",
      "build/dprx_eco1/src/tb/dprx_tb_axi.sv",
      "build/dprx_eco1/src/tb/dprx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/dprx_eco1/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/dprx_eco1/src/tests/cases",
      "+test=fec +cases=build/dprx_eco1/src/tests/cases",
      "+test=skew +cases=build/dprx_eco1/src/tests/cases",
      "+test=skew_limit +cases=build/dprx_eco1/src/tests/cases",
      "+test=act +cases=build/dprx_eco1/src/tests/cases",
      "+test=bpc +cases=build/dprx_eco1/src/tests/cases",
      "+test=overflow +cases=build/dprx_eco1/src/tests/cases",
      "+test=disable +cases=build/dprx_eco1/src/tests/cases",
      "+test=resets +cases=build/dprx_eco1/src/tests/cases",
      "+test=header_error +cases=build/dprx_eco1/src/tests/cases",
      "+test=latency +cases=build/dprx_eco1/src/tests/cases",
      "+test=lock +cases=build/dprx_eco1/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/dprx_eco1/src/model/dprx_receiver.py",
  "macros": [
    "fakeram7_256x34",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/config.mk",
    "sdc": [
      "build/dprx_eco1/src/constraints/dprx_func.sdc"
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
