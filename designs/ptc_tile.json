{
  "top": "ptc_tile",
  "files": ["rtl/ptc_round_even.sv", "rtl/ptc_saturate.sv", "rtl/ptc_clock_gate.sv", "rtl/ptc_tile_booth_sum.sv", "rtl/ptc_tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ptc_tile_tb",
    "files": ["tb/ptc_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=stream", "+test=random", "+test=config", "+test=enable", "+test=extreme", "+test=reset",
                 "+test=address", "+test=entry_zero", "+test=partial_resend", "+test=reset_pulse", "+test=tone_ties"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ptc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/ptc_tile/config.mk", "sdc": ["constraints/ptc_tile.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
