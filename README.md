<!-- ===================================================================
     README.md : Anticline-PTC implementation repository
     =================================================================== -->

# Anticline-PTC

Anticline-PTC is the pilot-tone jitter canceller for one lane and
polarization of an 800G coherent DSP, in ASAP7 at 1.0625 GHz (941 ps).
It takes 32 complex 8-bit samples per clock (34 GS/s), tracks the pilot
tone with a second-order phase-locked loop, resamples the delayed stream
with a Lagrange interpolator in eight identical tiles (`ptc_tile`),
subtracts a regenerated tone and adapts the tone weight by LMS. The top
level `ptc` holds the input stage, a delay buffer of four
`fakeram7_64x256` SRAMs, the tracker, the coefficient generator, the LMS
update and an AXI4-Lite register file.

![Routed tile](runs/tile_routed.png)

The picture is the routed tile of run T5 (`runs/runs.rst`, 92.9 x 132.3 um,
pins on the north edge, which faces the spine).

## Status

The design is **not signed off**. The tile has been through the whole
scripted flow, and the RTL is frozen (specification section 7)
with the outline derived from the routed tile. The tile is routed to GDS
and its sign-off run passes 23 checks and fails three (run T5). The top
is placed, has its clock trees and is globally routed without overflow
(run P4). Its detailed route stopped twice at the SRAM pin edge, whose
pins stood off the routing tracks; the third route, with the SRAM column
moved onto the tracks, got past that point, and the top has no GDS and
no full sign-off run yet.

The figures below come from run T5 (tile, RTL and flow of commit
`070c695`, stages as in `5258095`), run P4 (top, commit `ca02881`) and the
testbenches at `3b94271`. Commits after `ca02881` add records and
documents only.

The table below sets the targets of the requirements against what has
been measured.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 32 samples per clock, 34 GS/s | 32.000 samples per clock | top bench `test=workload` |
| Tile latency, pin to pin | at most 7 cycles | 6 (grad), 4 (out_data) | tile bench, sign-off figure |
| Tracker loop latency | at most 11 cycles | 7 | top bench `test=loop` |
| Block latency | D + constant, same in every tile | D + 8 in all eight tiles (21 at D = 13) | top bench |
| Coefficient path | matches an odd D | 16 cycles, matched at D = 13 | top bench `test=review` |
| Tile setup and hold, SS and FF | met | +0.0053 ns, +0.0022 ns (sign-off, both modes) | T5 |
| Tile per-stage setup table at SS | every stage positive | worst +0.005 ns (m+1), all positive | T5, `make tile-report-final` |
| Tracker per-stage table at SS | every stage positive | placed: all at or above 0; after global route: v+2 -0.091, v+7 -0.053, v+8 -0.086 ns | P3, P4 |
| Top setup and hold | met | after global route: setup -0.155 ns (tile scan inputs), hold +0.002 ns SS, -0.001 ns FF | P4 |
| Tile cells | about 30,000 | 45,909 after synthesis, 49,916 final | T5 |
| Top cells (own logic) | about 18,000 | 46,029 after synthesis, 60,419 after global route | P4 |
| Registers above 24 loads | none, resets and scan enable aside | none at either level | T5, P4 placement report |
| SLVT share | at most 25% | tile 12.0%, top 4.9%, whole block 11.0% | T5, P4 |
| Tile utilization | 58% | 54.3% (outline sized before the freeze) | T5, `make tile-check-final` |
| Static IR drop | 3% per rail, 1.5% per level | tile 0.59% (VDD), 0.38% (VSS) | T5 sign-off |
| DRC, LVS | pass | tile pass (LVS traces metal to cell pins) | T5 sign-off |
| Die | 2:1, keep-out a tenth | built 667.440 x 333.720 um; frozen 654.480 x 327.240 um, keep-out 10.002% | P4, floorplan section 4 |
| Coverage | 90% lines and branches | 100% and 100% at both levels | sign-off `coverage` |
| Mutants | 85% and 70% | tile 100% and 100%; top 30 of 30 and 19 of 20 | sign-off `mutants` |

## Closed and open

Closed: the review cases of the plan that the design did not yet meet
(commit alignment with the samples, the resend after a core reset, the
coefficient path's odd match), each with a test that failed before
(`doc/design_review.rst`, DR-13 to DR-17); the scripted stages from
the clock tree to GDS with a Vt-swap ECO on the routed database; the
tile's sign-off apart from the items below; the four-state reset
simulation (Icarus), the scan shift simulation through every chain, and
shift timing of the scan inputs behind clock gates on the tile's final
parasitics, all passing; coverage in CI.

Open, each with its figure in `signoff/pending` (the top's items under
keys of the project's own, since the top has no sign-off run yet):

- The top: detailed route, GDS, its `signoff` run, flat timing across
  the hierarchy and the top's shift timing are not done
  (`runs/top_route.rst`). Its setup misses are structural: the tile scan
  inputs come straight from the `scan_in` ports (-0.155 ns), and the
  placer still puts east-block logic into the spine.
- The top's scan shift simulation passes 15 of 17 chains on the
  global-route database; chains 0 and 1, through tile 0, read unknown
  at `scan_out`, and the cause is not found.
- Tile: `rtl` (332 of 3,520 registers differ from the RTL and 561 are
  undecided, while `equiv` and gate-level simulation pass; cause not
  found), `clocks` (one clock pin at 67.5 ps of slew at TT against 60),
  `electrical` (44 pins up to 4.4 ps over the 320 ps slew limit).
- Tile utilization is 54.3% against 58%: the built outline was sized
  from synthesized area. The frozen outline (654.480 x 327.240 um die,
  `doc/floorplan.rst` section 4) is not built yet, and its 68.04 um spine
  has not been routed.
- The fractional delay estimate is quantization-limited at 30 to 50 MHz
  tones: `model/loop_gains.py` ends with `LOOP GAINS FAIL` on two items
  (specification 6.2).
- The AXI ready signals fall two `aclk` edges after `rst_n` is first
  sampled low (interface section 5.1).

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, OpenSTA (`sta`, for flat and shift timing), KLayout (the
flow's GDS merge), Verilator, Icarus Verilog and Python 3 with NumPy. Only
SIGNOFF PASS counts as signed off.

## Test command

```
bash scripts/ci.sh
```

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the model's self-check, the four-state reset simulation, the
tile's flow through placement with `signoff run --early`, the floorplan
and scan check and the scan shift simulation, and the top's synthesis
with `signoff run --early` on its netlist. It ends with a line
`N passed, N failed`.

`make signoff` rebuilds both levels from a clean checkout to GDS, writes
the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC)
into `build/handoff/`, runs `signoff` on the tile and the top, and then
the project's own checks: the final stage reports, the floorplan and
scan check on the final databases, the scan shift simulation of both
levels, the four-state simulation, flat timing and shift timing
(`scripts/`). It takes several hours.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan, integration notes, design review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | tile and top testbenches, four-state and scan shift benches, SRAM model |
| `model/` | bit-exact Python model and case generators |
| `tests/cases/` | generated test vectors |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | ORFS settings and the project's own Tcl stages |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | run table, run records and pictures |
| `scripts/` | CI, project checks and floorplan numbers |
