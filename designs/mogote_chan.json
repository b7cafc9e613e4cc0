{
  "top": "mogote_chan",
  "files": [
    "build/v1_5/src/rtl/mogote_pkg.sv",
    "build/v1_5/src/rtl/sync_2ff.sv",
    "build/v1_5/src/rtl/clk_gate.sv",
    "build/v1_5/src/rtl/chan_compact_step.sv",
    "build/v1_5/src/rtl/chan_compressor.sv",
    "build/v1_5/src/rtl/chan_crc.sv",
    "build/v1_5/src/rtl/chan_delta.sv",
    "build/v1_5/src/rtl/chan_event_sync.sv",
    "build/v1_5/src/rtl/chan_fetch.sv",
    "build/v1_5/src/rtl/chan_fifo_ptr.sv",
    "build/v1_5/src/rtl/chan_fifo_reset.sv",
    "build/v1_5/src/rtl/chan_frame_asm.sv",
    "build/v1_5/src/rtl/chan_frame_fifo.sv",
    "build/v1_5/src/rtl/chan_frame_lock.sv",
    "build/v1_5/src/rtl/chan_link_input.sv",
    "build/v1_5/src/rtl/chan_pack.sv",
    "build/v1_5/src/rtl/chan_prefix_level.sv",
    "build/v1_5/src/rtl/chan_ptr_sync.sv",
    "build/v1_5/src/rtl/chan_rec_out.sv",
    "build/v1_5/src/rtl/mogote_chan.sv"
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
      "build/v1_5/src/rtl/ram_256x128.sv",
      "build/v1_5/src/rtl/tag_counters.sv",
      "build/v1_5/src/rtl/tag_drain.sv",
      "build/v1_5/src/rtl/tag_merge.sv",
      "build/v1_5/src/rtl/tag_packer.sv",
      "build/v1_5/src/rtl/tag_queue.sv",
      "build/v1_5/src/rtl/tag_regs.sv",
      "build/v1_5/src/rtl/tag_reset.sv",
      "build/v1_5/src/rtl/tag_ring.sv",
      "build/v1_5/src/rtl/tag_select.sv",
      "build/v1_5/src/rtl/tag_trigger.sv",
      "build/v1_5/src/rtl/tag_datapath.sv",
      "build/v1_5/src/rtl/mogote_tag.sv",
      "build/v1_5/src/tb/mogote_tb_pkg.sv",
      "build/v1_5/src/tb/mogote_tb_host.sv",
      "build/v1_5/src/tb/mogote_tb.sv"
    ],
    "inc": [
      "build/v1_5/src/tb"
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
      "+test=ppm",
      "+test=host_writes"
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
