{
  "top": "sarabande_df",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/level_sync.sv",
    "rtl/domain_reset.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/sincos_table.sv",
    "rtl/nco.sv",
    "rtl/rotator.sv",
    "rtl/code_generator.sv",
    "rtl/despread_lane.sv",
    "rtl/segment_unit.sv",
    "rtl/frequency_group.sv",
    "rtl/capture.sv",
    "rtl/snapshot_read.sv",
    "rtl/surface_writer.sv",
    "rtl/peak_finder.sv",
    "rtl/phase_estimator.sv",
    "rtl/cordic.sv",
    "rtl/bearing_fitter.sv",
    "rtl/sequencer.sv",
    "rtl/result_stream.sv",
    "rtl/engine.sv",
    "rtl/register_file.sv",
    "rtl/sarabande_df.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.843,
      "target_ns": 7.843
    },
    {
      "port": "clk_cfg",
      "period_ns": 15.686,
      "target_ns": 15.686
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sarabande_df_tb",
    "files": [
      "tb/sarabande_df_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=axi +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_cfg +seed=5",
      "+test=reset_both +seed=6",
      "+test=irq +seed=7",
      "+test=surface +seed=8",
      "+test=random_start +seed=9",
      "+test=framing +seed=10",
      "+test=crossing +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sarabande_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bearing_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
