{
  "top": "mangaba_dfe",
  "files": [
    "rtl/dfe_clock_gate.v",
    "rtl/dfe_sync.v",
    "rtl/dfe_reset_sync.v",
    "rtl/dfe_sram_1p_1024x64.v",
    "rtl/dfe_sram_1p_512x64.v",
    "rtl/dfe_sram_2p_256x32.v",
    "rtl/dfe_framer.v",
    "rtl/dfe_group_buffer.v",
    "rtl/dfe_known_table.v",
    "rtl/dfe_trainer_lane.v",
    "rtl/dfe_trainer_half.v",
    "rtl/dfe_trainer_pass.v",
    "rtl/dfe_trainer_control.v",
    "rtl/dfe_trainer.v",
    "rtl/dfe_tap_banks.v",
    "rtl/dfe_interpolator_step.v",
    "rtl/dfe_interpolator.v",
    "rtl/dfe_lane_taps.v",
    "rtl/dfe_ff_lane.v",
    "rtl/dfe_fb_lane.v",
    "rtl/dfe_adder_tree.v",
    "rtl/dfe_slicer.v",
    "rtl/dfe_equalizer.v",
    "rtl/dfe_registers.v",
    "rtl/dfe_test_port.v",
    "rtl/mangaba_dfe.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 10, "target_ns": 10},
    {"port": "pclk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mangaba_dfe_tb",
    "files": ["tb/mangaba_dfe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=short", "+test=seg6", "+test=seg1024", "+test=lost",
                 "+test=core_reset", "+test=apb_reset", "+test=apb_core_reset", "+test=table",
                 "+test=bist", "+test=bist_entry", "+test=settings"]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfe_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_symbol", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
