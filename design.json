{
  "top": "cuckoo_reg",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/line_framing.sv",
    "rtl/binning.sv",
    "rtl/centering.sv",
    "rtl/lag_window.sv",
    "rtl/correlator_lane.sv",
    "rtl/correlator.sv",
    "rtl/peak_finder.sv",
    "rtl/measure_path.sv",
    "rtl/multiplier_32x32.sv",
    "rtl/reciprocal.sv",
    "rtl/solver.sv",
    "rtl/fit_queue.sv",
    "rtl/register_file.sv",
    "rtl/register_port.sv",
    "rtl/trans_delay_line.sv",
    "rtl/refl_line_buffer.sv",
    "rtl/line_start_queue.sv",
    "rtl/resampler.sv",
    "rtl/output_stage.sv",
    "rtl/image_path.sv",
    "rtl/cuckoo_reg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.066667,
      "target_ns": 1.066667
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "cuckoo_reg_tb",
    "files": [
      "tb/cuckoo_reg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=registers +seed=2",
      "+test=core_reset +seed=3",
      "+test=port_reset +seed=4",
      "+test=gaps +seed=5",
      "+test=framing +seed=6",
      "+test=configuration +seed=7",
      "+test=saturation +seed=8",
      "+test=fit_queue +seed=9",
      "+test=extremes +seed=10",
      "+test=lags +seed=11",
      "+test=p_bound +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cuckoo_reg_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
