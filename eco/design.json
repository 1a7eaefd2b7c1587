{
  "top": "disparity_estimator",
  "files": [
    "build/eco/rtl/sync_cell.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/window_sram.sv",
    "build/eco/rtl/record_sram.sv",
    "build/eco/rtl/apb_registers.sv",
    "build/eco/rtl/block_sequencer.sv",
    "build/eco/rtl/window_loader.sv",
    "build/eco/rtl/window_bank.sv",
    "build/eco/rtl/current_buffer.sv",
    "build/eco/rtl/sad_combine.sv",
    "build/eco/rtl/decision_unit.sv",
    "build/eco/rtl/candidate_generator.sv",
    "build/eco/rtl/disparity_store.sv",
    "build/eco/rtl/disparity_estimator.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pix_clk", "period_ns": 6.734, "target_ns": 6.734},
    {"port": "apb_pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "pix_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "disparity_estimator_tb",
    "files": ["build/eco/tb/disparity_estimator_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=edges",
      "+test=edges +seed=7",
      "+test=turns +seed=3",
      "+test=pix_reset +seed=4",
      "+test=apb_reset +seed=5",
      "+test=configuration_sweep",
      "+test=status_sweep",
      "+test=random_resets +seed=6",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/disparity_model.py",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/disparity_estimator_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_block", "claimed": 18.0},
  "lineage": {"kind": "own", "documents": []}
}
