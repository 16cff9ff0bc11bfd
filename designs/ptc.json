{
  "top": "ptc",
  "files": ["rtl/ptc_round_even.sv", "rtl/ptc_saturate.sv", "rtl/ptc_clock_gate.sv",
            "rtl/ptc_east_csa.sv", "rtl/ptc_east_product.sv", "rtl/ptc_sincos.sv",
            "rtl/ptc_tile_booth_sum.sv", "rtl/ptc_tile.sv",
            "rtl/ptc_reset.sv", "rtl/ptc_input_stage.sv", "rtl/ptc_sram.sv", "rtl/ptc_delay_buffer.sv",
            "rtl/ptc_feeder.sv", "rtl/ptc_tracker_scale.sv", "rtl/ptc_tracker.sv",
            "rtl/ptc_coef_gen_tap.sv", "rtl/ptc_coef_gen.sv", "rtl/ptc_phasor.sv",
            "rtl/ptc_lms_shift.sv", "rtl/ptc_lms.sv", "rtl/ptc_output_stage.sv",
            "rtl/ptc_config.sv", "rtl/ptc_cfg_bus.sv", "rtl/ptc_regfile.sv",
            "rtl/ptc.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
             {"port": "aclk", "period_ns": 1.882, "target_ns": 1.882}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "s_axi_aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "ptc_tb",
    "files": ["tb/ptc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=loop", "+test=gaps +verilator+rand+reset+2", "+test=axi",
                 "+test=retune", "+test=reset_core",
                 "+test=reset_both +verilator+rand+reset+2", "+test=tones", "+test=jitter",
                 "+test=extremes", "+test=ties", "+test=review"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ptc_model.py",
  "macros": ["fakeram7_64x256", "ptc_tile"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
