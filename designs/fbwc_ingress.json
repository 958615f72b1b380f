{
  "top": "fbwc_ingress",
  "files": [
    "rtl/fbwc_allocator.v",
    "rtl/fbwc_arrival_compare.v",
    "rtl/fbwc_clock_gate.v",
    "rtl/fbwc_crossbar.v",
    "rtl/fbwc_ingress.v",
    "rtl/fbwc_ingress_control.v",
    "rtl/fbwc_ingress_credit.v",
    "rtl/fbwc_input_stage.v",
    "rtl/fbwc_port_queue.v",
    "rtl/fbwc_ram_64x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fbwc_tb",
    "files": [
      "rtl/fbwc_axi_fifo.v",
      "rtl/fbwc_axi_master.v",
      "rtl/fbwc_evict_merge.v",
      "rtl/fbwc_flush.v",
      "rtl/fbwc_ram_128x64.v",
      "rtl/fbwc_regs.v",
      "rtl/fbwc_regs_counter.v",
      "rtl/fbwc_reset.v",
      "rtl/fbwc_ring_node.v",
      "rtl/fbwc_slice.v",
      "rtl/fbwc_slice_evict.v",
      "rtl/fbwc_slice_fifo.v",
      "rtl/fbwc_slice_recency.v",
      "rtl/fbwc_slice_storage.v",
      "rtl/fbwc_slice_tags.v",
      "rtl/fbwc_sync.v",
      "rtl/fbwc_top.v",
      "rtl/macros/fakeregfile_128x64.v",
      "model/fbwc_ref.sv",
      "tb/fbwc_tb_pkg.sv",
      "tb/fbwc_tb_quad_source.sv",
      "tb/fbwc_tb_axi_subordinate.sv",
      "tb/fbwc_tb_ring_master.sv",
      "tb/fbwc_tb_scoreboard.sv",
      "tb/fbwc_tb_protocol_checker.sv",
      "tb/fbwc_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_ingress",
    "plusargs": [
      "+test=resident +seed=3",
      "+test=workload",
      "+test=ordering +seed=1",
      "+test=ordering +seed=2",
      "+test=wrap +seed=1",
      "+test=flush +seed=1",
      "+test=flush +seed=3",
      "+test=axi +seed=1",
      "+test=axi +seed=2",
      "+test=ring +seed=1",
      "+test=resets +seed=1",
      "+test=resets_ring +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fbwc_ref.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/common/setup.tcl",
    "sdc": [
      "constraints/fbwc_ingress_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Research on Scheduling Algorithms Based on Priority Input Queuing"
    ]
  }
}
