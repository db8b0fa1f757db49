{
  "top": "rsfec_lane",
  "files": [
    "rtl/rsfec_pkg.sv",
    "rtl/rsfec_sync.sv",
    "rtl/rsfec_reset_sync.sv",
    "rtl/rsfec_clock_mux.sv",
    "rtl/rsfec_clock_gate.sv",
    "rtl/rsfec_pulse_sync.sv",
    "rtl/rsfec_rx_fifo.sv",
    "rtl/rsfec_align_lock.sv",
    "rtl/rsfec_deskew_gearbox.sv",
    "rtl/rsfec_frontend.sv",
    "rtl/rsfec_syndrome.sv",
    "rtl/rsfec_key_equation.sv",
    "rtl/rsfec_forney.sv",
    "rtl/rsfec_error_list.sv",
    "rtl/rsfec_chien_forney.sv",
    "rtl/rsfec_readout.sv",
    "rtl/rsfec_tx_path.sv",
    "rtl/rsfec_tx_fifo.sv",
    "rtl/rsfec_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9411,
      "target_ns": 0.9411
    },
    {
      "port": "rx_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "tx_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsfec_top_tb",
    "files": [
      "rtl/rsfec_correct.sv",
      "rtl/rsfec_counters.sv",
      "rtl/rsfec_delay_ram.sv",
      "rtl/rsfec_h2c_pipe.sv",
      "rtl/rsfec_ring_node.sv",
      "rtl/rsfec_top.sv",
      "tb/rsfec_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "instance": "dut.u_lane0",
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=slow",
      "+test=resets",
      "+test=lanes",
      "+test=errors",
      "+test=hunt",
      "+test=receive",
      "+test=scan",
      "+test=offsets",
      "+test=events",
      "+test=ppm",
      "+test=restart"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rsfec_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_lane_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
