{
  "top": "cresset_tsch",
  "files": [
    "rtl/tsch_pkg.sv",
    "rtl/tsch_sync.sv",
    "rtl/tsch_reset_sync.sv",
    "rtl/tsch_clock_gate.sv",
    "rtl/tsch_sram_256x64.sv",
    "rtl/tsch_sram_256x32.sv",
    "rtl/ing_select.sv",
    "rtl/buf_mgr_free_quarter.sv",
    "rtl/buf_mgr_link_fifo.sv",
    "rtl/buf_mgr.sv",
    "rtl/bank.sv",
    "rtl/egr_path.sv",
    "rtl/ring_frame_node.sv",
    "rtl/header_crc.sv",
    "rtl/fifo_reset.sv",
    "rtl/rx_parse.sv",
    "rtl/rx_gearbox.sv",
    "rtl/rx_fifo.sv",
    "rtl/tx_fifo.sv",
    "rtl/tx_gearbox.sv",
    "rtl/tx_rewrite.sv",
    "rtl/credit_return.sv",
    "rtl/port_counters.sv",
    "rtl/port_config.sv",
    "rtl/port_ring_node.sv",
    "rtl/tsch_port.sv",
    "rtl/sched.sv",
    "rtl/ring_node.sv",
    "rtl/cresset_tsch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "p0_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "p1_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "p2_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "p3_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "p4_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "p5_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "p6_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "p7_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p7_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsch_tb",
    "files": [
      "model/tsch_ref_model.sv",
      "tb/tsch_tb_pkg.sv",
      "tb/tsch_port_agent.sv",
      "tb/tsch_ring_host.sv",
      "tb/tsch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=random",
      "+test=iso",
      "+test=credits",
      "+test=errors",
      "+test=truncated",
      "+test=overload",
      "+test=nearfull",
      "+test=port_reset",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tsch_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "tsch_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cresset_tsch.mk",
    "sdc": [
      "sdc/cresset_tsch.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
