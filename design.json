{
  "top": "tgw_top",
  "files": [
    "rtl/tgw_pkg.sv",
    "rtl/tgw_crc16.sv",
    "rtl/tgw_sync.sv",
    "rtl/tgw_reset_sync.sv",
    "rtl/tgw_clock_gate.sv",
    "rtl/tgw_clock_mux.sv",
    "rtl/tgw_gated_register.sv",
    "rtl/tgw_sram_128x64.sv",
    "rtl/tgw_rx_deskew.sv",
    "rtl/tgw_elastic_buffer.sv",
    "rtl/tgw_link_rx.sv",
    "rtl/tgw_ingress_queue.sv",
    "rtl/tgw_egress_fifo.sv",
    "rtl/tgw_link_tx.sv",
    "rtl/tgw_retry_buffer.sv",
    "rtl/tgw_link_train.sv",
    "rtl/tgw_port.sv",
    "rtl/tgw_grant_order.sv",
    "rtl/tgw_grant_stage.sv",
    "rtl/tgw_arbiter.sv",
    "rtl/tgw_crossbar.sv",
    "rtl/tgw_reorder_table.sv",
    "rtl/tgw_stitch_buffer.sv",
    "rtl/tgw_local_link.sv",
    "rtl/tgw_csr_bridge.sv",
    "rtl/tgw_registers.sv",
    "rtl/tgw_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk0",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk1",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk2",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk3",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tgw_tb",
    "files": [
      "tb/tgw_ref_pkg.sv",
      "tb/tgw_tb_pkg.sv",
      "tb/tgw_far_die.sv",
      "tb/tgw_local_ctrl.sv",
      "tb/tgw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=np_bound",
      "+test=two_to_one",
      "+test=late_response",
      "+test=lost_nak",
      "+test=rx_clock_stopped+resets",
      "+test=beat_errors",
      "+test=ppm",
      "+test=crc_replay",
      "+test=unroutable_linkdown",
      "+test=registers+retrain_handshake"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/tgw_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "tgw_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tgw_top.tcl",
    "sdc": [
      "constraints/tgw_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_cycles_per_flit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
