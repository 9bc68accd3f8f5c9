{
  "top": "azolla_pcu",
  "files": [
    "rtl/pcu_clock_gate.sv",
    "rtl/pcu_reset_sync.sv",
    "rtl/pcu_sync.sv",
    "rtl/pcu_queue_ram.sv",
    "rtl/pcu_coef_ram.sv",
    "rtl/pcu_batch_ram.sv",
    "rtl/pcu_fp_add.sv",
    "rtl/pcu_fp_mul.sv",
    "rtl/pcu_input.sv",
    "rtl/pcu_plane.sv",
    "rtl/pcu_recip.sv",
    "rtl/pcu_project.sv",
    "rtl/pcu_point_buffer.sv",
    "rtl/pcu_patch.sv",
    "rtl/pcu_record.sv",
    "rtl/pcu_config.sv",
    "rtl/pcu_cdc_fifo.sv",
    "rtl/pcu_ring.sv",
    "rtl/azolla_pcu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "azolla_pcu_tb",
    "files": ["tb/azolla_pcu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=reset_clk",
      "+test=reset_ring,reset_pulse",
      "+test=special",
      "+test=saturate",
      "+test=shared_edges",
      "+test=record_collide",
      "+test=ring_config",
      "+test=late_headers",
      "+test=pause,drain",
      "+test=back_to_back"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pcu_model.py",
  "macros": ["fakeram7_64x256", "fakeram7_256x34", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/azolla_pcu_func.sdc"]},
  "goal": {"figure": "bench_points_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
