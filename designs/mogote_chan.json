{
  "top": "mogote_chan",
  "files": [
    "rtl/mogote_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clk_gate.sv",
    "rtl/chan_compact_step.sv",
    "rtl/chan_compressor.sv",
    "rtl/chan_crc.sv",
    "rtl/chan_delta.sv",
    "rtl/chan_event_sync.sv",
    "rtl/chan_fetch.sv",
    "rtl/chan_fifo_ptr.sv",
    "rtl/chan_fifo_reset.sv",
    "rtl/chan_frame_asm.sv",
    "rtl/chan_frame_fifo.sv",
    "rtl/chan_frame_lock.sv",
    "rtl/chan_link_input.sv",
    "rtl/chan_pack.sv",
    "rtl/chan_prefix_level.sv",
    "rtl/chan_ptr_sync.sv",
    "rtl/chan_rec_out.sv",
    "rtl/mogote_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "clk_lnk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_lnk_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_core_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mogote_tb",
    "files": [
      "rtl/ram_256x128.sv",
      "rtl/tag_counters.sv",
      "rtl/tag_drain.sv",
      "rtl/tag_merge.sv",
      "rtl/tag_packer.sv",
      "rtl/tag_queue.sv",
      "rtl/tag_regs.sv",
      "rtl/tag_reset.sv",
      "rtl/tag_ring.sv",
      "rtl/tag_select.sv",
      "rtl/tag_trigger.sv",
      "rtl/tag_datapath.sv",
      "rtl/mogote_tag.sv",
      "tb/mogote_tb_pkg.sv",
      "tb/mogote_tb_host.sv",
      "tb/mogote_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "instance": "dut.u_chan0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=3 +verilator+rand+reset+2",
      "+test=lock",
      "+test=join",
      "+test=stall",
      "+test=skew",
      "+test=windows",
      "+test=long",
      "+test=host",
      "+test=registers",
      "+test=ppm"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mogote_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mogote_chan/config.mk",
    "sdc": [
      "constraints/mogote_chan.func.sdc"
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
