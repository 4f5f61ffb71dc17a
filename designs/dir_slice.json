{
  "top": "dir_slice",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_seen.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/rf_128x64.sv",
    "rtl/lib/rf_64x64.sv",
    "rtl/lib/rf_64x64_2clk.sv",
    "rtl/lib/secded_decode.sv",
    "rtl/lib/secded_encode.sv",
    "rtl/lib/sram_256x128.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/sync_fifo.sv",
    "rtl/slice/dir_slice.sv",
    "rtl/slice/slice_index_pool.sv",
    "rtl/slice/slice_lookup.sv",
    "rtl/slice/slice_output_queue.sv",
    "rtl/slice/slice_plru_array.sv",
    "rtl/slice/slice_plru_victim.sv",
    "rtl/slice/slice_reservation.sv",
    "rtl/slice/slice_row_write.sv",
    "rtl/slice/slice_way_match.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dir_tb",
    "files": [
      "rtl/top/ack_fifo.sv",
      "rtl/top/dir_ingress.sv",
      "rtl/top/dir_top.sv",
      "rtl/top/link_credit.sv",
      "rtl/top/recall_ack.sv",
      "rtl/top/recall_complete.sv",
      "rtl/top/recall_context.sv",
      "rtl/top/recall_deferred.sv",
      "rtl/top/recall_engine.sv",
      "rtl/top/recall_intake.sv",
      "rtl/top/recall_issue.sv",
      "rtl/top/recall_lane_grant.sv",
      "rtl/top/recall_out_queue.sv",
      "rtl/top/recall_queue.sv",
      "rtl/top/recall_reissue.sv",
      "rtl/top/recall_return.sv",
      "rtl/top/req_crossbar.sv",
      "rtl/top/reset_gen.sv",
      "rtl/top/rsp_crossbar.sv",
      "tb/dir_ref_pkg.sv",
      "tb/dir_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,rate",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=recall,queue",
      "+test=ecc",
      "+test=resets +seed=3",
      "+test=link,stale",
      "+test=order,replay",
      "+test=lockline",
      "+test=plru",
      "+test=retire"
    ],
    "instance": "dut.u_slice0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/dir_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dir_slice.func.sdc",
      "constraints/dir_slice.shift.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
