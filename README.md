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

![Placed top](runs/top_p9_placed.png)

The picture is the placed top of run P9, the top of release 1.0
(`runs/runs.rst`, 654.480 x 327.240 um), with each unit in its own
colour: the SRAM column (brown) on the west edge, the eight tiles (grey
boxes) in two rows about the spine,
the keep-out (pink) in the northeast corner and the output registers
(orange) against the east edge beside the `dout` pins. The tracker
(red), input stage and feeder stand in the west strip and the register
file (light green) under the AXI pins. The coefficient generator (blue)
and the weighted phasor's output registers (green) are held in the
middle of the spine, beside the LMS update (purple).

## Release 1.0

Release 1.0 is tagged `release-1.0`, and it is made from the best
routed build of each level. **The design is not signed off.**

- The tile, run T7, gives `SIGNOFF PASS ptc_tile`, in the ordinary run
  (28 checks, `runs/tile_route.rst` section 6) and again with
  `--release` (section 6.1).
- The top, run P9, is routed on the frozen outline but not signed off.
  Its detailed route took 2 h 35 min on 14 threads and ended after its
  fifth iteration with 27 Rect Only markers on the clock trunk's wide
  M4 and M5 wires and no antenna violation (`runs/top_route.rst`
  section 9.2). The ECO's timing session has run on it (section 9.3);
  the ECO's hold repair, the GDS and sign-off have not.
- At the release, the top's last sign-off run was of run P4, built on
  an earlier outline with an earlier tile, and it failed. Its rows in
  `signoff/pending` have since been replaced by those of run P11.
- At the release, `make handoff` had written the tile's views (run T7)
  only; the top's views, IR drop and power have since been written from
  run P11 (below). The tracker's stages under OCV were measured on P9's
  routed database and again on P11's (specification 8.3).
- `make signoff` has not been run from a clean clone for this release.

## Since release 1.0: run P12, in progress

Run P12 rebuilds the top from synthesis on the current tile views with
a fix at the cause of each of P11's misses that had been read
(`runs/top_route.rst` section 12). It has reached global route; its
detailed route was started, and its ECO, GDS and sign-off have not run,
so none of its fixes has been judged by sign-off, and P11 below stays
the best routed top. Its figures come from the flow of `73f839a`
(synthesis to placement), `2022fde` (tree) and `8c3d47f` (global
route).

- SRAM pairs: the two SRAMs that feed one bit of the feeder's read mux
  stand together, the lower turned R180 and the upper mirrored MY, so
  that their read ports face each other. In P11 that mux stood on SRAM
  1's read port, where 173 of the router's 183 markers lay.
- The tiles' scan inputs are driven from the `scan_in` ports as in the
  RTL, so `equiv` and `rtl` see the RTL's macro inputs. Their setup in
  functional mode is dropped in the SDC, on the proof that they reach
  only SI pins selected by `scan_en` (`make scan-input-proof`: PASS on
  T7, FAIL on a functional input); hold stays timed.
- Cloning repeats until no register is over 24 loads (P11: a clone at
  25 on the placed database).
- A clock leaf that drives a port register and is late is hung higher in
  the tree: `dout_valid`'s went from +136.6 to +1.9 ps against the
  register mean (P11: 134 ps of port skew at sign-off).
- The trunk rule keeps double spacing at single width; global route
  buffers nets longer than 150 um and repairs hold with 12 ps of margin.
- `rtl` takes the carry-save bits that synthesis removes as retimed.
- After the tree, setup is -61.5 ps at the output gates' enable (P11
  -43.3 ps) and the register mean is 705.7 ps at SS (P11 635.7 ps), a
  rise whose cause has not been read.
- Global route (run P12 in `runs/runs.rst`, picture
  `runs/top_p12_global_route.png`): no overflow, setup -59.4 ps at SRAM
  0's address (TNS -1.25 ns; P11 -41.7 ps), hold +13.3 ps at SS and
  +10.8 ps at FF after 2,633 hold buffers, tiles within 10.6 ps of the
  register mean. The read mux now stands at each pair's read ports, but
  denser than P11's window (1,060 cells, 48% of a 14 x 20 um window,
  against 850 and 33%); the detailed route, started from this database,
  shows whether it routes.

The tile's full sign-off was run again on T7, the build that P12 uses:
`SIGNOFF PASS ptc_tile` (28 checks, `runs/tile_route.rst` section 6.3).

## Run P11, the best routed top

Run P11 is the best top so far, and the first routed top of the frozen
outline to reach GDS and sign-off (`runs/top_route.rst` section 11,
routed GDS in `runs/top_p11_routed.png`). It takes P10's placement and
the flow of `6507f66` (trunk rule of double width on M6 and M7 only,
far clock sinks hung on a near leaf, resistance-aware global route) for
its tree, global and detailed route, and of `76759d6` for its ECO (Vt
swaps only) and GDS, with tile T7. **It is not signed off.**

- `signoff run signoff/ptc.toml` on P11 with every check but `drc`
  and `equiv` (`--only`, six jobs) ends `SIGNOFF FAIL ptc`: 13
  checks pass; `rtl`, `routing`, `slack` and `clocks` fail on P11's own
  items, `macros`, `lvs`, `electrical` and `record` are open on their
  rows, and `gatesim`, `structure`, `crossings`, `power`, `ir`,
  `constrained` and `levels` failed only on P4's rows, under which
  nothing fails any more (those rows are now removed). The full run was
  started first; its printed results are the same, its `equiv` failed
  only on the tiles' scan inputs (below), and it was stopped in `drc`,
  which judged about one window a minute of 436. `equiv` was left out
  of the second run by an omission in its `--only` list.
- Static IR drop on P11 is 0.96% (VDD) and 1.05% (VSS) against 1.5%,
  and power 276.8 mW at TT on the workload, 235.6 mW of it in the tiles
  and SRAMs.
- Setup is met at every corner in both modes. The tracker's and the
  top's stages all hold at SS under OCV on sign-off's extraction (v+2
  +1.3 ps, LMS update +0.5 ps; specification 8.3), and every stage of
  the flow's per-stage table is positive.
- Its misses, each with its cause in `signoff/pending`: hold at ten
  scan inputs fed from `scan_in` ports (-26.8 ps at SS) and at the reset
  synchronizer's second stage (-13.6 ps at FF); 68 pins over the slew
  limit (up to 0.465 ns); the `dout_valid` register clocked 134 ps after
  the port registers; 183 router markers, 173 of them in one window
  beside SRAM 1's pin face, with 16 LVS shorts; the tiles' scan inputs,
  rewired onto the top's chains, which `equiv` compares as macro inputs;
  the tile LEF that the top was floorplanned with. The hold and slew
  repairs need a rerouting ECO, which on this top takes about as long as
  its detailed route (section 9.4).
- The project's checks on P11: the scan shift simulation passes all 17
  chains, the floorplan and scan check passes, shift timing fails hold
  at the same scan inputs (9 at SS, worst -28.1 ps; 7 at FF), and flat
  timing across the hierarchy meets setup, with its worst hold at the
  same top endpoints (-15 ps at SS, -14 ps at FF). Across the tile
  boundary the worst setup is +32 ps and the worst hold -11 ps
  (`u_tile_5/grad[6]` to the LMS inputs, functional mode at FF, cause
  not read).

The RTL is frozen (specification section 7). The figures below come
from run T7 (tile, flow of commit `aa0c54e`, signed off at `0fe5f54`,
release run recorded at `c06dc95`), run P11 (top, with tile T7; P10's
placement, tree and routes with the flow of `6507f66`, ECO and GDS with
that of `76759d6`, sign-off at `76759d6`), runs P8, P9 and P10 (top, with tile T7;
P9's flow is that of `107ede3` through global route and of `b1dc8c4`
for its detailed route and the ECO's timing, so it lacks the held clear
gates of `2b8b4fa`), run P4 (top, flow of commit `ca02881` with the
tile of run T5) where no later top figure exists, and the testbenches at
`3b94271`.

The table below sets the targets of the requirements against what has
been measured.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 32 samples per clock, 34 GS/s | 32.000 samples per clock | top bench `test=workload` |
| Tile latency, pin to pin | at most 7 cycles | 6 (grad), 4 (out_data) | tile bench, sign-off figure |
| Tracker loop latency | at most 11 cycles | 7 | top bench `test=loop` |
| Block latency | D + constant, same in every tile | D + 8 in all eight tiles (21 at D = 13) | top bench |
| Coefficient path | matches an odd D | 16 cycles, matched at D = 13 | top bench `test=review` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS ptc_tile, also with `--release` | T7 |
| Tile setup and hold, SS and FF | met | +0.0078 ns, +0.0053 ns (sign-off, both modes) | T7 |
| Tile per-stage setup table at SS | every stage positive | worst +0.008 ns (m+1), all positive; 51 to 58 ps of each long stage taken by the derate | T7, `make tile-report-final`, `scripts/ocv_stages.tcl` |
| Tracker per-stage table at SS | every stage positive | all positive on sign-off's extraction: v+2 +0.0013, v+7 +0.039, v+8 +0.023, LMS +0.0005 ns; the derate takes 49 to 81 ps of the long stages (P9 before its swaps: v+2 -0.022, v+7 -0.008, LMS -0.012 ns) | P11, `scripts/ocv_stages.tcl` (specification 8.3) |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL without `drc`: hold, router markers and LVS shorts in one window, port skew at one register, 68 slew pins, tiles' scan inputs in `equiv` and `rtl`, 3 unmatched registers in `rtl`, tile LEF | P11 |
| Top setup and hold | met | sign-off: setup met at SS, TT and FF in both modes; hold -0.0268 ns at SS (10 scan inputs from `scan_in` ports), -0.0136 ns at FF (17 endpoints); 68 pins over the slew limit, up to 0.465 ns | P11 |
| Top clock | balanced to the tiles | register mean 635.7 ps at SS and 407.4 ps at FF after the tree, tiles +10.9 and -3.5 ps; on the global route's wires 594.8 and 365.9 ps, tiles +6.4 and -8.0 ps; port skew 0.134 ns at the `dout_valid` register (limit 0.047) | P11 |
| Top detailed route | no violations | 183 markers after five iterations, 173 in one window beside SRAM 1's pin face, 6 Rect Only on the trunk's wide M6; no antenna violation (P9: 27 Rect Only on M4 and M5) | P11 |
| Tile cells | about 30,000 | 46,805 after synthesis, 52,478 final | T7 |
| Top cells (own logic) | about 18,000 | 58,892 final | P11 |
| Registers above 24 loads | none, resets and scan enable aside | tile none; top 2 (`u_delay_buffer.rd_valid` 26, a `u_tracker.detector[20]` clone 25) | T7, P11 final report |
| SLVT share | at most 25% | tile 9.4%, top 3.6% | T7, P11 |
| Tile utilization | 58% | 58.4% | T7, `make tile-check-final` |
| Static IR drop | 3% per rail, 1.5% per level | tile 0.354% (VDD), 0.358% (VSS); top 0.96% (VDD), 1.05% (VSS) | T7, P11 sign-off |
| DRC, LVS | pass | tile pass; top LVS 16 shorts (the router's window beside SRAM 1), DRC not judged (stopped, see above) | T7, P11 sign-off |
| Die | 2:1, keep-out a tenth | 654.480 x 327.240 um, keep-out 10.002% | P5 to P10 |
| Coverage | 90% lines and branches | 100% and 100% at both levels | sign-off `coverage` |
| Mutants | 85% and 70% | tile 100% and 100%; top 30 of 30 and 19 of 20 | sign-off `mutants` |

## Closed and open

Closed:

- The tile signs off on the frozen die: run T7, widened to a 89.424 um
  core for 58% utilization, gives `SIGNOFF PASS ptc_tile`, and again
  under `--release`. Its placed picture is `runs/tile_t7_placed.png`.
- The top's clock gates are cloned by placed location, so no gated
  branch spans the die, and the register tree starts from a buffer in
  the spine that also drives the tiles' and the SRAMs' branches (147 ps
  of shared clock path). The register mean fell from 709.5 ps (P7) to
  649.5 ps at SS (P9).
- The global route stage measures the tiles' balance again on the
  route's parasitics and corrects it before hold repair.
- The coefficient and phasor registers are held in the middle of the
  spine during placement (floorplan section 4.5), and scan chains start
  and end at the flip-flops nearest their ports.
- The tile views read the parasitics before the constraints, as
  sign-off does (`runs/top_route.rst` section 8.5); P10 and P9's ECO and
  later stages use them.
- The output registers' clear gates are held beside them during
  placement, which removed P9's worst paths (the reset crossing the die
  twice) in run P10.

- `make handoff` writes every view of a level (GDS, LEF, Liberty at SS
  and FF from one-corner sessions, both netlists, SPEF, a stand-alone
  SDC per mode, pin tables); it has run on tile T7 and on top P11
  (`runs/top_route.rst` section 11.4; P11 is not signed off).
- The critical stages of the tile and of the tracker under OCV are
  tabled in the specification, section 8.

- Run P11 (section "Since release 1.0") removed P9's and P10's known
  setup misses at their causes: the reset to the output registers (held
  clear gates), the tile data and enable runs to the east edge
  (resistance-aware global route: from -109.3 ps in P10 to met), the
  reset synchronizer hung 185 um from its leaf (reach repair in the
  tree stage), and the Rect Only markers on M4 and M5 (trunk rule).
  Sign-off finds setup met at every corner, the gate-level simulations,
  structure, crossings, power and IR passing, and the scan shift
  simulation and floorplan check pass on it.

Open, each with its figure and cause in `signoff/pending`:

- The top is not signed off. P11's sign-off misses are listed above and
  in `signoff/pending` (rows of run P11). P12 carries a fix at the cause
  of each, below, none yet judged by sign-off.
- Hold at the scan inputs fed from ports is gone from P12's structure,
  since the tiles' scan inputs are on their ports. P12's global route
  repairs hold with 12 ps of margin and buffers nets longer than 150 um,
  against the reset synchronizer's hold and P11's 68 slew pins; whether
  that holds on extracted wires is not known yet. What remains after
  P12's route needs a rerouting ECO (`ECO_REROUTE = 1`), which on the
  top reworks the whole die: P9's was stopped after a first iteration of
  51.5 minutes (`runs/top_route.rst` section 9.4). That ECO has not
  completed on either level.
- P11's route left 183 markers, 173 in one window where the read mux of
  SRAMs 0 and 2 stood on SRAM 1's read port, and 6 Rect Only markers on
  the trunk's double-width M6. P12 pairs the SRAMs and drops the double
  width, but its read mux stands denser at the pairs' read ports
  (runs/top_route.rst section 12.2); its detailed route was started.
- The tiles' scan inputs of P11 are rewired onto the top's chains, which
  `equiv` and `rtl` compare as macro inputs, and P11 was floorplanned
  with an older tile LEF (`macros`). P12 drives the tiles' scan inputs
  from the ports and was built from synthesis on the current views.
- `rtl` found three registers of P11 unmatched against the RTL, fed by
  carry-save bits that synthesis removes. `signoff/ptc.toml` now lists
  those bits as retimed, which has not yet run.
- The register mean is above the 520 ps that the tiles' own arrival
  would allow: 635.7 ps at SS after P11's tree, and 705.7 ps after P12's
  on its new placement, a rise whose cause has not been read.
- P11's `dout_valid` register was clocked 134 ps after the port
  registers' mean; P12's tree brings its leaf to +1.9 ps.
- Two top registers of P11 drive 25 and 26 loads (limit 24). The one
  on the placed database (a `u_tracker.detector[20]` clone, which the
  requirement counts) came from a clone's D pin after the first pass,
  and cloning now repeats. The other, `u_delay_buffer.rd_valid`, has 3
  loads when placed and 26 after the tree stage clones the feeder's
  clock gate into 24 groups, each of whose enables it drives; that is
  not fixed.
- `drc` has not judged the top: it was stopped for time. Run alone on
  P11's GDS with four jobs, it judged about two of the 436 windows a
  minute, so a full run takes about 3.5 hours at that rate.
- On sign-off's extraction of P11 the `aclk` registers arrive 29.5 ps
  after the `clk` registers at SS and 16.9 ps at FF
  (`scripts/clock_means.tcl`, integration notes 3.3): the tree stage
  balances them on placement estimates, and the global route stage
  measures the tiles alone.
- The fractional delay estimate is quantization-limited at 30 to 50 MHz
  tones: `model/loop_gains.py` ends with `LOOP GAINS FAIL` on two items
  (specification 6.2).
- The AXI ready signals fall two `aclk` edges after `rst_n` is first
  sampled low (interface section 5.1).
- No row of `signoff/pending` is a fault of the `signoff` command
  (`tool:`).

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, OpenSTA (`sta`, for flat and shift timing), KLayout (the
flow's GDS merge, and its Python module for `scripts/gds_picture.py`),
Verilator, Icarus Verilog and Python 3 with NumPy. Only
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
`N passed, N failed`; a run of `.ci/run` on a clean clone of `da11f78`
(the last commit that changes what CI runs) with an empty HOME passed
all 10 in 36 minutes.

`make signoff` rebuilds both levels from a clean checkout to GDS, writes
the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC)
into `build/handoff/`, runs `signoff` on the tile and the top, and then
the project's own checks: the final stage reports, the floorplan and
scan check on the final databases, the scan shift simulation of both
levels, the four-state simulation, flat timing, shift timing and the
proof that the tiles' scan inputs reach only SI pins (`scripts/`). It
takes several hours.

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
