{
  "top": "csa_port",
  "files": [
    "rtl/common/csa_pkg.sv",
    "rtl/common/csa_clk_buf.sv",
    "rtl/common/csa_clk_mux.sv",
    "rtl/common/csa_sram_256x128.sv",
    "rtl/common/csa_sram_64x256.sv",
    "rtl/common/csa_sync.sv",
    "rtl/common/csa_reset_seen.sv",
    "rtl/port/csa_port.sv",
    "rtl/port/csa_port_credit_count.sv",
    "rtl/port/csa_port_credit_return.sv",
    "rtl/port/csa_port_fifo.sv",
    "rtl/port/csa_port_header.sv",
    "rtl/port/csa_port_lines.sv",
    "rtl/port/csa_port_link.sv",
    "rtl/port/csa_port_notify.sv",
    "rtl/port/csa_port_read.sv",
    "rtl/port/csa_port_request.sv",
    "rtl/port/csa_port_reset.sv",
    "rtl/port/csa_port_response.sv",
    "rtl/port/csa_port_retry.sv",
    "rtl/port/csa_port_snoop.sv",
    "rtl/port/csa_port_status.sv",
    "rtl/port/csa_port_transfer.sv",
    "rtl/port/csa_port_write.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "half_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "quarter_clk",
      "period_ns": 5,
      "target_ns": 5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "half_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "quarter_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb",
    "files": [
      "rtl/top/csa_clkgen.sv",
      "rtl/top/csa_regport.sv",
      "rtl/top/csa_rstgen.sv",
      "rtl/top/csa_top.sv",
      "rtl/top/csa_top_drain.sv",
      "rtl/top/csa_top_hdrbus.sv",
      "rtl/top/csa_top_hdrq.sv",
      "rtl/top/csa_top_pair.sv",
      "rtl/top/csa_top_phase.sv",
      "rtl/top/csa_top_portrst.sv",
      "rtl/top/csa_top_rplrx.sv",
      "rtl/top/csa_top_rpltx.sv",
      "tb/csa_tb_pkg.sv",
      "tb/csa_scoreboard.sv",
      "tb/pair_figures.sv",
      "tb/chi_fabric.sv",
      "tb/eib_home.sv",
      "tb/reg_host.sv",
      "tb/tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_port0",
    "seconds": 25,
    "plusargs": [
      "+test=workload +next=pair_drain +drain_short",
      "+test=ordering +next=entry_reuse,held_release,compdata_relink",
      "+test=snoop_race +next=read_hold",
      "+test=retry_storm +next=retry_relink",
      "+test=snoop_data +next=partial_drain",
      "+test=header_wrap +next=reply_hold",
      "+test=reset_core +next=csr_held_reset",
      "+test=reset_csr +next=port_disable",
      "+test=reset_min +next=compdata_backlog,compdata_burst,unread_lines",
      "+test=interleave +next=dat_credit_one,snoop_lines",
      "+test=read_starve +next=snoop_relink",
      "+test=registers +next=retry_credit,inbound_rate"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/csa_port/setup.tcl",
    "sdc": [
      "flow/sdc/csa_port_func.sdc"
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
