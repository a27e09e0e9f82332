{
  "top": "tamarillo_spg",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/fifo_reset_handshake.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/occ.v",
    "rtl/clock_reset.v",
    "rtl/axi_slave.v",
    "rtl/reg_file.v",
    "rtl/sram_256x128.v",
    "rtl/sram_64x256.v",
    "rtl/sram_regfile_64x64.v",
    "rtl/sram_256x64.v",
    "rtl/sram_64x28.v",
    "rtl/flit_source.v",
    "rtl/crc_fec_matrix.v",
    "rtl/flit_encoder.v",
    "rtl/lane_scrambler.v",
    "rtl/lane_gearbox.v",
    "rtl/lane_fifo.v",
    "rtl/slip_unit.v",
    "rtl/jitter_sequencer.v",
    "rtl/ts_link_rx.v",
    "rtl/training_sequencer.v",
    "rtl/tamarillo_spg.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "scan_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tamarillo_spg_tb",
    "files": [
      "tb/tamarillo_spg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=rate64",
      "+test=rate32",
      "+test=slip64",
      "+test=slip8",
      "+test=training",
      "+test=tables",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_tx",
      "+test=reset_rx",
      "+test=short_resets",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/spg_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Simulation and Synthesis Techniques for Asynchronous FIFO Design (Cummings), as summarized in Asynchronous FIFO Design"
    ]
  }
}