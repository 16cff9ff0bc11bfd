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

![Tile after detailed placement](runs/tile_placement.png)

The picture is the placed tile (run T3 in `runs/runs.rst`, 93.3 x 132.8 um,
pins on the north edge, which faces the spine).

## Status

This is the trial netlist. Both levels are synthesized at full size and
placed on the designed floorplan, each within 5% of the period at SS
with ideal clocks. Nothing has been through clock tree
synthesis or routing, and the design is **not signed off**. The figures
below come from the runs that `runs/runs.rst` names with their commits
(tile T3 at `0061235`, top P2 at `6a31de3`), and the testbenches at
`6a31de3`.

The table below sets the targets of the requirements against what has
been measured.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 32 samples per clock, 34 GS/s | 32.000 samples per clock | top bench `test=workload` |
| Tile latency, pin to pin | at most 7 cycles | 6 (grad), 4 (out_data) | tile bench `test=random` |
| Tracker loop latency | at most 11 cycles | 7 | top bench `test=loop` |
| Block latency | D + constant, same in every tile | D + 8 in all eight tiles | top bench `test=workload`, `loop`, `gaps` |
| Tile cells | about 30,000 | 46,335 after synthesis, 49,314 placed (NTAPS 3) | run T3 |
| Top cells (own logic) | about 18,000 | 40,960 after synthesis, 46,439 placed | runs P1, P2 |
| Tile setup at SS, placed | WNS no worse than -0.047 ns | -0.0085 ns (ideal clock) | run T3 |
| Top setup at SS, placed | WNS no worse than -0.047 ns | -0.037 ns (ideal clock) | run P2 |
| Registers above 24 loads | none | none at either level | runs T3, P1 |
| SLVT share | at most 25% | tile 9.5%, top 3.4% placed | runs T3, P2 |
| Tile utilization | 58% | 53.1% placed | run T3 |
| Global route overflow, spine east end | none | 0 (0 on the whole die) | run P1 |
| Die | 2:1, keep-out a tenth | 669.6 x 334.8 um, keep-out 10.003%, no cell in it | run P1 |
| Hold at SS and FF, IR drop, DRC, LVS | pass | not run | |

## Closed and open

Closed in this trial: the specification and interface documents, the
bit-exact model, the RTL of both levels at full size, the tile testbench
(11 runs, 100% lines and branches, 30 of 30 and 20 of 20 mutants) and the
top-level testbench (written from the specification alone, all runs pass
bit-exact, 100% lines and branches), constraints by mode, and the flow of
both levels through detailed placement.

Open:

- Both levels are far above their planned cell counts (section 1 of the
  specification gives the corrected estimates). No function was cut.
- The fractional delay estimate is quantization-limited at tones of 30 to
  50 MHz and the loop integral has a dead zone (specification section
  6.2). `model/loop_gains.py` ends with `LOOP GAINS FAIL` on these three
  items.
- The AXI ready signals fall two `aclk` edges after `rst_n` is first
  sampled low (interface section 5.1).
- The per-stage setup tables are not all positive: tile stages m+1 and
  m+5 (-0.006 and -0.009 ns), top tracker v+8 (-0.001 ns) and the `dout`
  ports (-0.037 ns). The placer puts the east-block logic into the spine,
  so a region for it is the next flow step (`runs/top_placement.rst`).
- `doc/floorplan.rst` still derives the outline from the plan's tile
  estimate at `NTAPS = 4`. The die as built at `NTAPS = 3` is
  669.6 x 334.8 um (run P1); the outline is fixed at RTL freeze.
- The project's floorplan and scan check passes on the tile but not yet
  on the top (pin pattern order, chains through the tiles, supply pins
  at the die edge).
- Top mutants under `--seed 2` leave three survivors (28 of 30, 19 of
  20): an AXI address bit toggled on idle edges, one rotation byte-lane
  decode, and the tracker tap valid's reset, which appears unobservable
  with legal resets.
- Icarus does not compile the tile and the coefficient package, so the
  four-state simulation is not run yet. Gate-level simulation is not run.
- Clock trees, routing, GDS, hand-off views and every `signoff` check
  beyond lock, design, bench, coverage, mutants and the early checks have
  not been run. `signoff/pending` is not written yet, because no full
  sign-off run exists to list.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog and Python 3 with NumPy. Only
SIGNOFF PASS counts as signed off.

## Test command

```
bash scripts/ci.sh
```

It runs `signoff run --only lock,design,bench,mutants` on the tile and
`--only lock,design,bench` on the top, the model's self-check, the tile's
flow through placement with `signoff run --early` and the floorplan and
scan check, and the top's synthesis with `signoff run --early` on its
netlist. It ends with a line `N passed, N failed`.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan, integration notes, design review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | tile and top testbenches, SRAM model |
| `model/` | bit-exact Python model and case generators |
| `tests/cases/` | generated test vectors |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | ORFS settings and the project's own Tcl stages |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | run table, run records and pictures |
| `scripts/` | CI, project checks and floorplan numbers |
