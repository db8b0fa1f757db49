{
  "top": "rsfec_top",
  "files": [
    "rtl/rsfec_pkg.sv",
    "rtl/rsfec_align_lock.sv",
    "rtl/rsfec_chien_forney.sv",
    "rtl/rsfec_clock_gate.sv",
    "rtl/rsfec_clock_mux.sv",
    "rtl/rsfec_correct.sv",
    "rtl/rsfec_counters.sv",
    "rtl/rsfec_delay_ram.sv",
    "rtl/rsfec_deskew_gearbox.sv",
    "rtl/rsfec_error_list.sv",
    "rtl/rsfec_forney.sv",
    "rtl/rsfec_frontend.sv",
    "rtl/rsfec_h2c_pipe.sv",
    "rtl/rsfec_key_equation.sv",
    "rtl/rsfec_lane.sv",
    "rtl/rsfec_pulse_sync.sv",
    "rtl/rsfec_readout.sv",
    "rtl/rsfec_reset_sync.sv",
    "rtl/rsfec_ring_node.sv",
    "rtl/rsfec_rx_fifo.sv",
    "rtl/rsfec_sync.sv",
    "rtl/rsfec_syndrome.sv",
    "rtl/rsfec_top.sv",
    "rtl/rsfec_tx_fifo.sv",
    "rtl/rsfec_tx_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9411,
      "target_ns": 0.9411
    },
    {
      "port": "rx0_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "rx1_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "rx2_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "rx3_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "tx0_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "tx1_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "tx2_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "tx3_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsfec_top_tb",
    "files": [
      "tb/rsfec_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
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
  "macros": [
    "fakeregfile_128x64",
    "rsfec_lane"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_max_latency_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
