{
  "top": "spc_chip",
  "files": [
    "rtl/icg.sv",
    "rtl/sync2.sv",
    "rtl/clk_mux.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_64x64.sv",
    "rtl/solver_mux4.sv",
    "rtl/mac_lane.sv",
    "rtl/work_rf.sv",
    "rtl/recip_unit.sv",
    "rtl/seq_ctrl.sv",
    "rtl/map_unit.sv",
    "rtl/ph_rx.sv",
    "rtl/po_tx.sv",
    "rtl/po_delay.sv",
    "rtl/spi_if.sv",
    "rtl/csr.sv",
    "rtl/clk_rst.sv",
    "rtl/spc_core.sv",
    "rtl/spc_pads.sv",
    "rtl/spc_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "ph_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "spc_tb",
    "files": [
      "tb/spc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+13",
      "+test=spi +verilator+rand+reset+2 +verilator+seed+14",
      "+test=link +verilator+rand+reset+2 +verilator+seed+15",
      "+test=numerics +verilator+rand+reset+2 +verilator+seed+16",
      "+test=po_delay +verilator+rand+reset+2 +verilator+seed+17"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spc/chip.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
