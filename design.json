{
  "top": "hdrcache",
  "files": [
    "rtl/hdr_pkg.sv",
    "rtl/slice/hdr_align.sv",
    "rtl/slice/hdr_bank.sv",
    "rtl/slice/hdr_hazard.sv",
    "rtl/slice/hdr_merge.sv",
    "rtl/slice/hdr_queue.sv",
    "rtl/slice/hdr_slice.sv",
    "rtl/slice/hdr_splice.sv",
    "rtl/top/axil_regs.sv",
    "rtl/top/clock_gate.sv",
    "rtl/top/commit_group.sv",
    "rtl/top/commit_xbar.sv",
    "rtl/top/delay_line.sv",
    "rtl/top/event_counter.sv",
    "rtl/top/fill_group.sv",
    "rtl/top/fill_xbar.sv",
    "rtl/top/hdrcache.sv",
    "rtl/top/pb_port_pipe.sv",
    "rtl/top/port_relay.sv",
    "rtl/top/reset_sync.sv",
    "rtl/top/skid_buffer.sv",
    "rtl/top/slice_port_pipe.sv",
    "rtl/top/strip_pipeline.sv",
    "rtl/top/thr_port_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hdrcache_tb",
    "files": [
      "model/hdr_ref_model.sv",
      "tb/hdrcache_tb_pkg.sv",
      "tb/hdrcache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=hazards +seed=5",
      "+test=commits +seed=7",
      "+test=writeback +seed=11",
      "+test=reset_core +seed=13",
      "+test=reset_axi +seed=17",
      "+test=backpressure +seed=19",
      "+test=ops",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=traces +seed=23"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hdr_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "hdr_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hdrcache/settings.tcl",
    "sdc": [
      "constraints/hdrcache.func.sdc",
      "constraints/hdrcache.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_writeback_lines_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
