{
  "top": "vcarb_port",
  "files": [
    "rtl/vcarb_pkg.sv",
    "rtl/lib/vcarb_clock_gate.sv",
    "rtl/lib/vcarb_clock_mux.sv",
    "rtl/lib/vcarb_hdr_store.sv",
    "rtl/lib/vcarb_payload_rank.sv",
    "rtl/lib/vcarb_sync.sv",
    "rtl/port/vcarb_clkdiv4.sv",
    "rtl/port/vcarb_pass_matrix.sv",
    "rtl/port/vcarb_payload_alloc.sv",
    "rtl/port/vcarb_port.sv",
    "rtl/port/vcarb_port_credit.sv",
    "rtl/port/vcarb_port_deadline.sv",
    "rtl/port/vcarb_port_pick.sv",
    "rtl/port/vcarb_port_rx.sv",
    "rtl/port/vcarb_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_port_in",
      "period_ns": 3.2,
      "target_ns": 3.2
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_port_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vcarb_tb",
    "files": [
      "rtl/vcarb_pkg.sv",
      "rtl/lib/vcarb_clock_gate.sv",
      "rtl/lib/vcarb_clock_mux.sv",
      "rtl/lib/vcarb_hdr_store.sv",
      "rtl/lib/vcarb_payload_rank.sv",
      "rtl/lib/vcarb_sync.sv",
      "rtl/top/vcarb.sv",
      "rtl/top/vcarb_axil.sv",
      "rtl/top/vcarb_clkdiv2.sv",
      "rtl/top/vcarb_deadline.sv",
      "rtl/top/vcarb_div_pipe.sv",
      "rtl/top/vcarb_egress.sv",
      "rtl/top/vcarb_gated_reg.sv",
      "rtl/top/vcarb_payload_buf.sv",
      "rtl/top/vcarb_regs.sv",
      "rtl/top/vcarb_reset.sv",
      "rtl/top/vcarb_sched.sv",
      "rtl/top/vcarb_timebase.sv",
      "tb/vcarb_tlp_pkg.sv",
      "tb/vcarb_ref_pkg.sv",
      "tb/vcarb_link_model.sv",
      "tb/vcarb_fabric_model.sv",
      "tb/vcarb_axi_driver.sv",
      "tb/vcarb_port_checks.sv",
      "tb/vcarb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=ordering +seed=1",
      "+test=ordering +seed=2",
      "+test=credits",
      "+test=iso",
      "+test=regs",
      "+test=resets",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=stamp",
      "+test=phase",
      "+test=window",
      "+test=sched"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/vcarb_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vcarb_port_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
