{
  "top": "cad_port",
  "files": [
    "rtl/cad_pkg.sv",
    "rtl/cad_sync2.sv",
    "rtl/cad_rst_sync.sv",
    "rtl/cad_clk_gate.sv",
    "rtl/cad_clk_mux.sv",
    "rtl/cad_lane_rx.sv",
    "rtl/cad_deskew.sv",
    "rtl/cad_parser.sv",
    "rtl/cad_rob.sv",
    "rtl/cad_rf_64x64.sv",
    "rtl/cad_window.sv",
    "rtl/cad_port_regs.sv",
    "rtl/cad_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "l0_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "l1_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "l2_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "l3_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "l0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "l1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "l2_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "l3_rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cad_tb",
    "files": [
      "rtl/cad_banks.sv",
      "rtl/cad_clk_rst.sv",
      "rtl/cad_miss.sv",
      "rtl/cad_regs.sv",
      "rtl/cad_req_xbar.sv",
      "rtl/cad_ret_xbar.sv",
      "rtl/cad_sram_256x128.sv",
      "rtl/cad_sram_256x32.sv",
      "rtl/cad_tags.sv",
      "rtl/cad_tgt_out.sv",
      "rtl/cad_top.sv",
      "tb/cad_tb_pkg.sv",
      "tb/cad_tb_axi.sv",
      "tb/cad_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=distances",
      "+test=errors",
      "+test=lanefault",
      "+test=skew",
      "+test=overflow",
      "+test=fills",
      "+test=invalidate",
      "+test=regs",
      "+test=resets",
      "+test=rst_min +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cad_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/cad_port/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}