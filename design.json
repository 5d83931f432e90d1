{
  "top": "rangiora_rtx",
  "files": [
    "rtl/rtx_ack_normalizer.v",
    "rtl/rtx_apb_regs.v",
    "rtl/rtx_byte_shifter.v",
    "rtl/rtx_clock_gate.v",
    "rtl/rtx_cmd_exec.v",
    "rtl/rtx_conn_flags.v",
    "rtl/rtx_crc32c.v",
    "rtl/rtx_crc32c_matrix.v",
    "rtl/rtx_crc32c_tree.v",
    "rtl/rtx_ctrl.v",
    "rtl/rtx_event_pipe.v",
    "rtl/rtx_fetch_queue.v",
    "rtl/rtx_framer.v",
    "rtl/rtx_framer_marker.v",
    "rtl/rtx_framer_mpa.v",
    "rtl/rtx_framer_options.v",
    "rtl/rtx_framer_output.v",
    "rtl/rtx_holdback.v",
    "rtl/rtx_holdback_ends.v",
    "rtl/rtx_holdback_engine.v",
    "rtl/rtx_holdback_fifo.v",
    "rtl/rtx_holdback_pointers.v",
    "rtl/rtx_lookup.v",
    "rtl/rtx_lookup_record.v",
    "rtl/rtx_lookup_select.v",
    "rtl/rtx_options.v",
    "rtl/rtx_pay_input.v",
    "rtl/rtx_rec_append.v",
    "rtl/rtx_rec_tables.v",
    "rtl/rtx_reset_sync.v",
    "rtl/rtx_sb_csa_diff.v",
    "rtl/rtx_sb_merge.v",
    "rtl/rtx_sb_rebase.v",
    "rtl/rtx_scoreboard.v",
    "rtl/rtx_sram_2048x39.v",
    "rtl/rtx_sram_256x128.v",
    "rtl/rtx_sram_256x64.v",
    "rtl/rtx_sram_64x256.v",
    "rtl/rtx_staging.v",
    "rtl/rtx_sync2.v",
    "rtl/rangiora_rtx.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtx_tb",
    "files": [
      "model/rtx_model.sv",
      "tb/rtx_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=latency",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=sameconn",
      "+test=review",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=timeout",
      "+test=framer",
      "+test=commands"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rtx_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
