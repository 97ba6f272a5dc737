{
  "top": "ipw_port",
  "files": [
    "rtl/common/ipw_pkg.sv",
    "rtl/common/ipw_clock_gate.sv",
    "rtl/common/ipw_clock_mux.sv",
    "rtl/common/ipw_reset_sync.sv",
    "rtl/common/ipw_check_start.sv",
    "rtl/common/ipw_sync.sv",
    "rtl/common/ipw_stage_ram.sv",
    "rtl/port/rx_capture.sv",
    "rtl/port/rx_fifo.sv",
    "rtl/port/beat_hold.sv",
    "rtl/port/frame_parse.sv",
    "rtl/port/hdr_split.sv",
    "rtl/port/pack_shift.sv",
    "rtl/port/page_build.sv",
    "rtl/port/port_ctrl.sv",
    "rtl/port/ipw_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ipw_tb",
    "files": [
      "rtl/common/ipw_bank_ram.sv",
      "rtl/common/ipw_list_ram.sv",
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
      "rtl/top/ipw_top.sv",
      "tb/ipw_tb_pkg.sv",
      "tb/ipw_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=rx_reset",
      "+test=apb_reset",
      "+test=dry_list",
      "+test=framing",
      "+test=returns",
      "+test=page_size",
      "+test=backpressure"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ipw_port/rules.mk",
    "sdc": [
      "constraints/ipw_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
