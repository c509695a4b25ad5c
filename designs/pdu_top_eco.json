{
  "top": "pdu_top",
  "files": [
    "build/eco/source/rtl/common/pdu_params_pkg.sv",
    "build/eco/source/rtl/common/pdu_clock_gate.sv",
    "build/eco/source/rtl/common/pdu_reset_stage.sv",
    "build/eco/source/rtl/common/pdu_reset_sync.sv",
    "build/eco/source/rtl/common/pdu_sram_512x32.sv",
    "build/eco/source/rtl/common/pdu_sync2.sv",
    "build/eco/source/rtl/quad/pdu_cancel.sv",
    "build/eco/source/rtl/quad/pdu_correction_emitter.sv",
    "build/eco/source/rtl/quad/pdu_emit_buffer.sv",
    "build/eco/source/rtl/quad/pdu_event_emitter.sv",
    "build/eco/source/rtl/quad/pdu_output_queue.sv",
    "build/eco/source/rtl/quad/pdu_quad.sv",
    "build/eco/source/rtl/quad/pdu_row_input.sv",
    "build/eco/source/rtl/quad/pdu_window.sv",
    "build/eco/source/rtl/top/pdu_bin_writer.sv",
    "build/eco/source/rtl/top/pdu_control_core.sv",
    "build/eco/source/rtl/top/pdu_dispatcher.sv",
    "build/eco/source/rtl/top/pdu_distributor.sv",
    "build/eco/source/rtl/top/pdu_merge.sv",
    "build/eco/source/rtl/top/pdu_merge_stream.sv",
    "build/eco/source/rtl/top/pdu_reorder.sv",
    "build/eco/source/rtl/top/pdu_reorder_local.sv",
    "build/eco/source/rtl/top/pdu_reorder_return.sv",
    "build/eco/source/rtl/top/pdu_reorder_south.sv",
    "build/eco/source/rtl/top/pdu_ring_node.sv",
    "build/eco/source/rtl/top/pdu_status_counters.sv",
    "build/eco/source/rtl/top/pdu_top.sv",
    "build/eco/source/rtl/top/pdu_tracker.sv",
    "build/eco/source/rtl/top/pdu_tracker_map.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.09,
      "target_ns": 9.09
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pdu_tb",
    "files": [
      "build/eco/source/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "build/eco/source/tb/pdu_tb_pkg.sv",
      "build/eco/source/tb/pdu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=errors",
      "+test=cancel",
      "+test=wrap",
      "+test=dense",
      "+test=seams",
      "+test=slow_decoder",
      "+test=generations"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/source/model/pdu_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "pdu_quad"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pdu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_round_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
