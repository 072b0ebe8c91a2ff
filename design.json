{
  "top": "sassuolo_sd",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_cell.v",
    "rtl/ram_2p_64x64.v",
    "rtl/ram_2p_128x64.v",
    "rtl/ram_1p_64x256.v",
    "rtl/cdc_bridge.v",
    "rtl/reg_block.v",
    "rtl/profile_table.v",
    "rtl/window_distributor.v",
    "rtl/output_packer.v",
    "rtl/search_compress.v",
    "rtl/search_residual.v",
    "rtl/search_slicer.v",
    "rtl/search_branch.v",
    "rtl/search_rank.v",
    "rtl/search_select.v",
    "rtl/search_loop.v",
    "rtl/lane_window_queue.v",
    "rtl/lane_next_window.v",
    "rtl/lane_tap_slots.v",
    "rtl/llr_stage.v",
    "rtl/detector_lane.v",
    "rtl/sassuolo_sd.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ctl_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sassuolo_sd_tb",
    "files": [
      "build/bench/sassuolo_sd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=profiles",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=corners",
      "+test=wrap",
      "+test=regmap",
      "+test=decoder_depth",
      "+test=unclipped",
      "+test=out_stall",
      "+test=out_stall_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sassuolo_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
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
    "figure": "bench_symbols_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "VLSI Implementation of the List Sphere Algorithm"
    ]
  }
}
