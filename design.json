{
  "top": "ipw_top",
  "files": [
    "rtl/common/ipw_pkg.sv",
    "rtl/common/ipw_bank_ram.sv",
    "rtl/common/ipw_clock_gate.sv",
    "rtl/common/ipw_clock_mux.sv",
    "rtl/common/ipw_list_ram.sv",
    "rtl/common/ipw_reset_sync.sv",
    "rtl/common/ipw_stage_ram.sv",
    "rtl/common/ipw_check_start.sv",
    "rtl/common/ipw_sync.sv",
    "rtl/port/beat_hold.sv",
    "rtl/port/frame_parse.sv",
    "rtl/port/hdr_split.sv",
    "rtl/port/ipw_port.sv",
    "rtl/port/pack_shift.sv",
    "rtl/port/page_build.sv",
    "rtl/port/port_ctrl.sv",
    "rtl/port/rx_capture.sv",
    "rtl/port/rx_fifo.sv",
    "rtl/top/free_half.sv",
    "rtl/top/link_queue.sv",
    "rtl/top/link_store.sv",
    "rtl/top/page_mgr.sv",
    "rtl/top/slot_alloc.sv",
    "rtl/top/bank_pair.sv",
    "rtl/top/rd_chan.sv",
    "rtl/top/port_pipe.sv",
    "rtl/top/desc_collect.sv",
    "rtl/top/core_regs.sv",
    "rtl/top/apb_regs.sv",
    "rtl/top/clk_rst_test.sv",
    "rtl/top/hdr_slice.sv",
    "rtl/top/ipw_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "rx_clk[0]",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_clk[1]",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_clk[2]",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_clk[3]",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_clk[4]",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_clk[5]",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_clk[6]",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_clk[7]",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pclk",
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
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ipw_tb",
    "files": [
      "tb/ipw_tb_pkg.sv",
      "tb/ipw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=rx_reset",
      "+test=apb_reset",
      "+test=dry_list",
      "+test=framing",
      "+test=returns",
      "+test=page_size",
      "+test=backpressure",
      "+test=links",
      "+test=arbitration",
      "+test=page_reuse"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ipw_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "ipw_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ipw_top.func.sdc"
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
