{
  "top": "linlithgow_bf",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/bit_synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_512x32.sv",
    "rtl/spectra_writer.sv",
    "rtl/write_rotator.sv",
    "rtl/bank_pair.sv",
    "rtl/frame_reader.sv",
    "rtl/read_rotator.sv",
    "rtl/spatial_fft.sv",
    "rtl/magnitude.sv",
    "rtl/cfar_beam.sv",
    "rtl/cfar_control.sv",
    "rtl/peak_select.sv",
    "rtl/angle_interpolator.sv",
    "rtl/detection_fifo.sv",
    "rtl/config_bridge.sv",
    "rtl/register_file.sv",
    "rtl/linlithgow_bf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "clk_cfg", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "linlithgow_bf_tb",
    "files": ["tb/linlithgow_bf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=settings,range_start,range_race",
      "+test=frame_errors",
      "+test=fifo_full,counter_clear",
      "+test=peaks",
      "+test=saturation,counter_saturation",
      "+test=core_reset,range_core_reset",
      "+test=cfg_reset,range_cfg_reset",
      "+test=register_port,register_writes,range_register",
      "+test=chirp_tag"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/linlithgow_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
