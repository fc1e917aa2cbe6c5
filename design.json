{
  "top": "cec",
  "files": [
    "rtl/cec_sram_256x64.sv",
    "rtl/cec_sram_256x32.sv",
    "rtl/cec_icg.sv",
    "rtl/cec_macro_icg.sv",
    "rtl/cec_sync.sv",
    "rtl/cec_rst_sync.sv",
    "rtl/cec_clkmux.sv",
    "rtl/cec_clkdiv4.sv",
    "rtl/cec_rotate.sv",
    "rtl/cec_lfsr64.sv",
    "rtl/cec_lane.sv",
    "rtl/cec_rowbuf.sv",
    "rtl/cec_bond_tx.sv",
    "rtl/cec_loader.sv",
    "rtl/cec_schedule.sv",
    "rtl/cec_sequencer.sv",
    "rtl/cec_tagger.sv",
    "rtl/cec_tag_fifo.sv",
    "rtl/cec_csr.sv",
    "rtl/cec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rd_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rd_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cec_tb",
    "files": [
      "models/asap7_cells.sv",
      "models/fakeram_256x64.sv",
      "models/fakeram7_256x32.sv",
      "tb/cec_model.sv",
      "tb/cec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=records +seed=2",
      "+test=csr +seed=3",
      "+test=strobes +seed=4",
      "+test=resets +seed=5",
      "+test=resets +seed=6",
      "+test=resets +seed=8",
      "+test=tagdrops +seed=7",
      "+test=scan +seed=9",
      "+test=groupdrops +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cec_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cec_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
