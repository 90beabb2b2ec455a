{
  "top": "tsch_port",
  "files": [
    "rtl/tsch_pkg.sv",
    "rtl/tsch_sync.sv",
    "rtl/tsch_reset_sync.sv",
    "rtl/tsch_clock_gate.sv",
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
    "rtl/tsch_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "core_free_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "port_clk",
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
      "port": "port_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsch_tb",
    "files": [
      "rtl/tsch_pkg.sv",
      "rtl/tsch_sram_256x64.sv",
      "rtl/tsch_sram_256x32.sv",
      "rtl/ing_select.sv",
      "rtl/buf_mgr_free_quarter.sv",
      "rtl/buf_mgr_link_fifo.sv",
      "rtl/buf_mgr.sv",
      "rtl/bank.sv",
      "rtl/egr_path.sv",
      "rtl/sched.sv",
      "rtl/ring_node.sv",
      "rtl/cresset_tsch.sv",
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
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0"
  },
  "spec": "doc/specification.rst",
  "model": "model/tsch_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tsch_port.mk",
    "sdc": [
      "sdc/tsch_port.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
