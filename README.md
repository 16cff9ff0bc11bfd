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
  `signoff/pending` have since been replaced by those of run P11, those
  by run P12's, and those removed with run P12g, which gives
  `SIGNOFF PASS ptc` (below).
- At the release, `make handoff` had written the tile's views (run T7)
  only; the top's views, IR drop and power have since been written from
  run P11 and again from run P12 (below). The tracker's stages under OCV were measured on P9's
  routed database and again on P11's and P12's (specification 8.3).
- `make signoff` has not been run from a clean clone for this release.

## Run P12g, the best routed top

Run P12g is P12's detailed route (below) taken through the rerouting
ECO stage: Vt swaps, a clock repair that delays early port registers
and the capture registers of setup misses, hold and slew repair, and a
full new route of every signal and clock net from its guides
(`runs/top_route.rst` section 12.8, routed GDS in
`runs/top_p12g_routed.png`). Its stages up to the detailed route are
P12's (flow of `73f839a`, `2022fde` and `8c3d47f`), its ECO, route,
fill and GDS use the flow files of `a487369`, and its sign-off ran at
`4ab78aa`, with tile T7.

- `signoff run signoff/ptc.toml` (every check, eleven jobs, 84 minutes)
  ends `SIGNOFF PASS ptc: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record`, and `signoff run signoff/ptc_tile.toml` on
  tile T7 at the same commit ends `SIGNOFF PASS ptc_tile: 28 passed`.
  The deck (`drc`) ran on 436 of the die's 2,178 windows. The run wrote
  the top's figures into `runs/signoff.csv` (`--record`), and a run
  with `--release` on the same build ends `SIGNOFF PASS ptc: 30
  passed`, its figures within the recorded ones. The first
  run on P12g failed only on P12's pending rows, under which nothing
  failed any more; they were removed and the run was made again.

- The ECO times the tile with views rewritten at this step
  (`flow/scripts/view_arcs.tcl`): delay arcs nominal, so that the top
  derates them once, the fast and typical views' clock-to-output at the
  minimum arrival, and no output load from the tile SDC. The old fast
  view had hidden a tile-boundary hold miss of -10 ps that flat timing
  found (`runs/flat_timing.rst`, section "Tile views at the
  boundary"); with the new views the top's own timing reads it
  (-10.1 ps, 61 endpoints on P12) and the ECO repaired it.
- The clock repair brought all 481 early port registers into the skew
  window and the v+2 setup miss from -27.4 ps to +1.1 ps on the flow's
  extraction (158 delay buffers), and the hold repair added 568 buffers
  at 351 endpoints. The full route met no pin without an access point
  and ended without a marker in its fourth iteration (2 h 24 min on
  fourteen threads; P12: 10 markers after five).
- Sign-off's timing: setup +0.4 ps at SS (the LMS update), hold +10.9,
  +6.6 and +0.9 ps at SS, TT and FF (AXI4-Lite inputs), no pin over the
  slew limit, and port skew of 0.033 ns at SS against 0.047 ns
  (P12: 0.141 ns). Every stage of the tracker
  and the top holds on sign-off's extraction (v+2 +8.5 ps, v+7 +5.0 ps,
  LMS update +0.4 ps; specification 8.3). `scripts/clock_means.tcl` on
  sign-off's extraction gives the `clk` registers 638.1 ps at SS and
  395.1 ps at FF, and the `aclk` registers 14.2 and 7.5 ps after them.
- `make top-check-final` passes, `make top-scan-shift` passes all 17
  chains, `make shift-timing` passes both levels at SS and FF (top SI
  hold +10.9 ps at SS and +3.6 ps at FF), and `make top-report-final`
  gives 64,739 cells, 3.9% SLVT, 52.0% utilization and no register
  above 24 loads (resets aside). That report first read hold -11.4 ps,
  where sign-off reads +0.9 ps: it read the SDC before the parasitics,
  so the port budgets counted from a register picked on a tree without
  wires. Routed stages now read the SDC after the parasitics, and the
  report reads +0.4 ps setup and +0.9 ps hold (`runs/top_route.rst`
  section 12.9).
- `make top-handoff` wrote every view of P12g, and the readback passes
  (1,171 signal pins, 569 clock-to-output arcs, longest 968.2 ps at SS
  and 547.4 ps at FF, nominal and minimum arrival).
- `make flat-timing` on P12g with T7 passes all four sessions
  (`runs/flat_timing.rst`, section "Run P12g, with the top's reference
  registers"): the flat session now takes
  the port budgets' reference registers among the top's own registers,
  as the top's sign-off does, and times shift with `scan_en` free. Its
  worst endpoints equal the top's sign-off figures (setup +0.4 ps at SS,
  hold +1.0 ps at FF), and the worst tile-boundary hold is +5 ps at FF.
  The first flat run on P12g failed the functional FF session by
  10.2 ps at `din[335]`, since it took a tile register as the reference.

## Run P12

Run P12 rebuilt the top from synthesis on P11's causes
(`runs/top_route.rst` section 12). With Vt swaps alone in its ECO, it
ended `SIGNOFF FAIL ptc` on setup -27.4 ps at the tracker's v+2 tables
(launch clocked 217 ps after capture), hold -3.3 ps at AXI inputs, 38
slew pins on one buffer, port skew of 0.141 ns (the input stage's gate
branch early on the routed wires) and 2 router markers, while `drc`,
`equiv`, `rtl`, `macros` and LVS passed. Its first rerouting ECO
(variant P12f) stopped twice in an incremental route on pins without
an access point (section 12.7). The register mean of 705.7 ps at SS
after P12's tree has a read cause: the builder's tree over the clock
gates stops after one level, hung the input stage's gates at the west
edge on the east half's branch, and padded every other branch to it.

## Run P11

Run P11 (`runs/top_route.rst` section 11) took P10's placement and the
flow of `6507f66` and `76759d6` with tile T7. It met setup at every
corner, but failed hold at ten scan inputs fed from ports (-26.8 ps at
SS), 68 slew pins, port skew at the `dout_valid` register (0.134 ns),
183 router markers with 16 LVS shorts in one window beside SRAM 1, the
tiles' scan inputs in `equiv` and `rtl`, three unmatched registers in
`rtl` and an old tile LEF in `macros`; `drc` was stopped after 48 of
436 windows. P12 carries a fix at each of those causes.

The RTL is frozen (specification section 7). The figures below come
from run T7 (tile, flow of commit `aa0c54e`, signed off at `0fe5f54`,
release run recorded at `c06dc95`, full sign-off repeated with the same
figures at `73f839a`, `b64b9f7` and `4ab78aa`), run P12g (top, with tile
T7; P12's stages through detailed route, ECO to GDS with the flow files
of `a487369`, sign-off at `4ab78aa`), run P12 (top, with tile T7; flow of
`73f839a`, `2022fde` and `8c3d47f` as above, sign-off at `61612bd`),
run P11 (top, with tile T7; P10's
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
| Tracker per-stage table at SS | every stage positive | all positive on sign-off's extraction: v+2 +0.0085, v+7 +0.0050, v+8 +0.0110, weighted phasor +0.0138, LMS +0.0004 ns; the derate takes 82 to 87 ps of v+2, the LMS update and the phasor (P12: v+2 -0.0274, LMS -0.0020 ns) | P12g (specification 8.3) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS ptc, 29 checks, `drc` on 436 windows (P12: SIGNOFF FAIL on setup, hold, slew, port skew and 2 router markers) | P12g, sign-off at `4ab78aa` |
| Top setup and hold | met | sign-off: setup +0.0004 ns at SS (LMS update), +0.212 ns at TT, +0.240 ns at FF; hold +0.0109, +0.0066 and +0.0009 ns at SS, TT and FF (AXI4-Lite inputs), both modes; no pin over the slew limit (P12: setup -0.0274 ns, hold -0.0033 ns, 38 slew pins) | P12g |
| Top clock | balanced to the tiles | register mean 638.4 ps at SS and 395.3 ps at FF on sign-off's extraction (705.7 and 447.8 ps after P12's tree, cause read: the gates' tree), `aclk` +13.9 ps at SS; port skew 0.033, 0.026 and 0.024 ns at SS, TT and FF against 0.047 ns, clock slew 39.2 ps (P12: port skew 0.141 ns) | P12g sign-off |
| Top detailed route | no violations | 0 markers in the fourth iteration of the ECO's full route, `routing` passes at sign-off (P12: 10 markers after five iterations, 2 at sign-off) | P12g |
| Tile cells | about 30,000 | 46,805 after synthesis, 52,478 final | T7 |
| Top cells (own logic) | about 18,000 | 64,739 final | P12g |
| Registers above 24 loads | none, resets and scan enable aside | tile none; top none (P11: 2) | T7, P12g final report |
| SLVT share | at most 25% | tile 9.4%, top 3.9%, block 8.7% (eight tiles of 52,478 cells and the top's 64,739) | T7, P12g |
| Tile utilization | 58% | 58.4% | T7, `make tile-check-final` |
| Static IR drop | 3% per rail, 1.5% per level | tile 0.354% (VDD), 0.358% (VSS); top 0.96% (VDD), 0.90% (VSS) | T7, P12g sign-off |
| DRC, LVS | pass | tile pass; top DRC pass (436 windows) and LVS pass | T7, P12g sign-off |
| Die | 2:1, keep-out a tenth | 654.480 x 327.240 um, keep-out 10.002% | P5 to P10 |
| Coverage | 90% lines and branches | 100% and 100% at both levels | sign-off `coverage` |
| Mutants | 85% and 70% | tile 100% and 100%; top 30 of 30 and 19 of 20 (survivor 90, not observable at the top's ports, see below) | sign-off `mutants` |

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
  SDC per mode, pin tables); it has run on tile T7 and on tops P11, P12
  and P12g (`runs/top_route.rst` sections 11.4, 12.5 and 12.8). Its
  Liberty models carry nominal delay arcs, the fast model at the
  minimum arrival, and no output load (integration notes, section 2).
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

- Run P12 (section "Run P12") removed P11's misses at sign-off at their
  causes: the SRAM pairs facing their read ports cleared the router's
  window (10 markers after five iterations, 2 at sign-off, no LVS
  short), the tiles' scan inputs on their ports and the retimed
  carry-save bits make `equiv` and `rtl` prove every macro input and
  register, the top built on the current tile LEF passes `macros`, the
  repeated cloning leaves no register above 24 loads, hold at the scan
  inputs is gone, and the deck (`drc`) passes on the top's GDS.

- Run P12g (section "Run P12g, the best routed top") gives
  `SIGNOFF PASS ptc` at `4ab78aa`, where tile T7 gives `SIGNOFF PASS
  ptc_tile`. The ECO's clock repair on the routed database settled P12's
  port skew (0.141 to 0.033 ns at SS) and the v+2 setup miss (skew
  between the `nco_phase` launch and the sine table capture), its hold
  and slew repair on the extracted wires the AXI input hold and the
  slew pins, and its full route the router's markers. The tile views
  with nominal delay arcs and the fast view at the minimum arrival let
  the top's own timing see the tile-boundary hold that only flat timing
  had found.

Open, each with its figure and cause in `signoff/pending` where it has
a row:

- The design is not signed off as the requirements define it, which
  asks for `make signoff` from a clean checkout to give `SIGNOFF PASS`
  at every level with the project's checks passing. That run has
  started: a clone made at `1c3e6d3` and brought forward to `5be90dd`
  before any stage that the changes in between read. Its tile, run T8,
  signs off (setup +9.3 ps, hold +5.9 ps, `runs/tile_route.rst`
  section 7). Its top, run P13, was in detailed route when this README
  was written, after a global route without overflow (setup -40.1 ps
  before the route and the ECO, `runs/top_route.rst` section 13), and
  the run goes on from its last finished stage. P12g's
  stages before the ECO were built with earlier flow files (`73f839a`,
  `2022fde`, `8c3d47f`) and the tile views of that time, so P12g does
  not rebuild from one commit.
- Margins at sign-off are thin: setup +0.4 ps at SS (LMS update), hold
  +0.9 ps at FF (an AXI4-Lite input). The deep register tree still takes
  48 to 50 ps from the long tracker and LMS stages on the clock side
  (specification 8.3).
- The register mean is above the 520 ps that the tiles' own arrival
  would allow: 705.7 ps at SS after P12's tree (cause read,
  `runs/top_route.rst` section 12.1); a tree that hangs the gates on the
  register tree (`runs/trials/gate_taps`) reached 535.2 ps but put the
  output stage's gates on a 370 um branch.
- The flow's stages before the route (tree, global route) pick the port
  budgets' reference register on a tree without wires, so their
  port-path figures are offset from sign-off's; P12g's ECO also ran
  before the routed stages read the SDC after the parasitics
  (`runs/top_route.rst` section 12.9).
- The top's mutation run keeps one survivor (90, `cfg_we_q &
  ~cfg_addr_q[5]` stuck at 1 in tile 5's rotation write decode, control
  draw 19 of 20 against a bar of 14). It is not observable at the top's
  ports: the configuration bus never carries an address with bit 5 set
  that names tile 5, and an address held without a write strobe always
  carries the data the tile already holds; only a power-up value of the
  unreset `request_entry` register in 52 to 55 exposes it. No top-level
  test can set that value, so none was added; the tile bench kills it.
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
Verilator, Icarus Verilog, Tcl (`tclsh`) and Python 3 with NumPy. Only
SIGNOFF PASS counts as signed off.

## Test command

```
bash scripts/ci.sh
```

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the model's self-check, the four-state reset simulation, the
self-check of the timing views' arc merge (`scripts/view_arcs_check.tcl`,
run by `tclsh`), the
tile's flow through placement with `signoff run --early`, the floorplan
and scan check and the scan shift simulation, and the top's synthesis
with `signoff run --early` on its netlist. It ends with a line
`N passed, N failed`; a run of `.ci/run` on a clean clone of `8e544cf`
with an empty HOME passed all 11 in 30 minutes at low priority beside
the top's flow.

`make signoff` rebuilds both levels from a clean checkout to GDS, writes
the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC)
into `build/handoff/`, runs `signoff` on the tile and the top, and then
the project's own checks: the final stage reports, the floorplan and
scan check on the final databases, the scan shift simulation of both
levels, the four-state simulation, flat timing, shift timing and the
proof that the tiles' scan inputs reach only SI pins (`scripts/`).
Once the tile's GDS exists, the tile's sign-off run, its hand-off views
and its checks start beside the top's flow; after the top's GDS the
top's follow. Each target runs three at a time into
`build/signoff_<target>.log`, and flat and shift timing come last,
since they read both sign-off runs. `SIGNOFF_FLAGS=--release` passes
the release bars to both sign-off runs. The flow from an empty `build/`
takes longer than ten hours (run T8 and the top after it,
`runs/tile_route.rst` section 7).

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
