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
  `signoff/pending` have since been replaced by those of run P11, and
  those by run P12's.
- At the release, `make handoff` had written the tile's views (run T7)
  only; the top's views, IR drop and power have since been written from
  run P11 and again from run P12 (below). The tracker's stages under OCV were measured on P9's
  routed database and again on P11's and P12's (specification 8.3).
- `make signoff` has not been run from a clean clone for this release.

## Run P12, the best routed top

Run P12 rebuilds the top from synthesis on the current tile views, with
a fix at the cause of each of P11's misses that had been read, and it is
the best routed top so far (`runs/top_route.rst` section 12, routed GDS
in `runs/top_p12_routed.png`). Its figures come from the flow of
`73f839a` (synthesis to placement), `2022fde` (tree) and `8c3d47f`
(global route, detailed route, ECO with Vt swaps only, GDS; the flow
files are unchanged from there to `61612bd`), with tile T7, and its
sign-off ran at `61612bd`. **It is not signed off.**

- `signoff run signoff/ptc.toml` with every check but `drc` ends
  `SIGNOFF FAIL ptc` with 20 checks passing, and `drc`, run alone on
  the same GDS, passes: the deck's first verdict on a top. P11's
  misses at `equiv`, `rtl` (macro inputs and registers), `macros`, `lvs`
  and the router's window beside the SRAMs are gone at sign-off: the
  SRAM pairs face their read ports, the tiles' scan inputs are on their
  ports, the carry-save bits are listed as retimed, and the top was
  built on the current tile LEF. The router left 10 markers after five
  iterations (P11: 183), of which sign-off counts 2.
- P12's own misses, each with its cause in `signoff/pending`: setup
  -27.4 ps at SS at the tracker's v+2 sine tables (8 endpoints; P11 met
  setup); hold -0.6 ps at SS and -3.3 ps at FF at AXI4-Lite inputs into
  the register file (6 endpoints); 38 pins over the slew limit (up to
  0.367 ns), all on one buffer that drives 104 inputs; port skew of
  0.141 ns at SS with 439 of 1,042 port registers over the limit, the
  input stage's registers arriving early; 2 Metal Spacing markers next
  to supply rails. The hold and slew repairs need a rerouting ECO. Flow
  variant P12e was stopped by the out-of-memory killer half way through
  its route's first iteration, and its second start ended with its
  session (`runs/top_route.rst` section 12.6). Variant P12f replaces it
  (section 12.7, flow of `b64b9f7`): the ECO now also delays the clock
  of early port registers and of the capture registers of setup misses
  on the routed database. On the flow's extraction it brought all 481
  early port registers into the window and setup from -27.4 to +1.1 ps
  before its hold repair (404 buffers). Its incremental route stopped
  twice on pins without an access point (DRT-1231) and was stopped, so
  P12f has no routed figures or sign-off. The ECO now routes every net
  again from its guides.
- The register mean of 705.7 ps at SS after the tree has a read cause:
  the builder's tree over the clock gates stops after one level, hung
  the input stage's gates at the west edge on the east half's branch
  (440 um of wire back), and padded every other branch to that one. The
  same branch, timed as M5 in the tree stage and routed on M6 and M7,
  came early on the routed wires, which is the port skew above. A trial
  that hangs the gates on the register tree instead reaches 502.1 ps
  (`runs/trials/gate_tree`), with a wider spread still to be closed.
- Static IR drop is 0.96% (VDD) and 0.90% (VSS), power 277.0 mW at TT on
  the workload, `gatesim` passes on the final netlist, the scan shift
  simulation passes all 17 chains, the floorplan and scan check passes,
  and no register drives more than 24 loads (resets aside). Shift
  timing passes but for one SI hold check of the top at FF (-0.2 ps).
  Flat timing across the hierarchy reads the same top misses, and one
  tile-boundary hold path at FF at -10 ps (`u_tile_1/grad[5]` to the LMS
  inputs; P11: -11 ps at a like path).
- `make top-handoff` wrote every view of the top from P12 (GDS, LEF,
  Liberty at SS and FF from one-corner sessions, netlists, SPEF, the
  stand-alone SDCs checked in OpenSTA at both corners, pin table), and
  `make top-handoff-readback` reads the LEF and Liberty back: 1,171
  signal pins, 569 clock-to-output arcs, longest 982.1 ps at SS and
  579.5 ps at FF (`runs/top_route.rst` section 12.5). P12 is not signed
  off, so the views describe a block with known misses.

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
figures at `73f839a` and `b64b9f7`), run P12 (top, with tile T7; flow of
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
| Tracker per-stage table at SS | every stage positive | P11, all positive on sign-off's extraction: v+2 +0.0013, v+7 +0.039, v+8 +0.023, LMS +0.0005 ns; the derate takes 49 to 81 ps of the long stages. P12 on sign-off's extraction: v+2 -0.0274 ns (launch clocked 217 ps after capture), LMS -0.0020 ns, the rest positive, v+7 +0.0044 ns | P11, P12 (specification 8.3) |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL without `drc` (20 checks pass), `drc` PASS alone: setup at the v+2 tables, hold at AXI inputs, port skew, 38 slew pins on one net, 2 router markers (P11: also equiv, rtl, macros, LVS) | P12 |
| Top setup and hold | met | sign-off: setup -0.0274 ns at SS (8 endpoints, v+2 sine tables), met at TT, FF and in shift mode; hold -0.0006 ns at SS, -0.0033 ns at FF (6 AXI input endpoints); 38 pins over the slew limit, up to 0.367 ns (P11: setup met, hold -0.0268 ns, 68 slew pins) | P12 |
| Top clock | balanced to the tiles | register mean 705.7 ps at SS and 447.8 ps at FF after the tree (cause read: the gates' tree), 635.2 and 393.4 ps on sign-off's extraction, `aclk` +16.9 and +9.1 ps; port skew 0.141 ns at SS, 439 of 1,042 port registers over 0.047 ns | P12 |
| Top detailed route | no violations | 10 markers after five iterations, 2 at sign-off (Metal Spacing on M3 beside supply rails); no antenna violation (P11: 183) | P12 |
| Tile cells | about 30,000 | 46,805 after synthesis, 52,478 final | T7 |
| Top cells (own logic) | about 18,000 | 64,003 final | P12 |
| Registers above 24 loads | none, resets and scan enable aside | tile none; top none (P11: 2) | T7, P12 final report |
| SLVT share | at most 25% | tile 9.4%, top 3.9% | T7, P12 |
| Tile utilization | 58% | 58.4% | T7, `make tile-check-final` |
| Static IR drop | 3% per rail, 1.5% per level | tile 0.354% (VDD), 0.358% (VSS); top 0.96% (VDD), 0.90% (VSS) | T7, P12 sign-off |
| DRC, LVS | pass | tile pass; top DRC pass (436 windows, run alone) and LVS pass | T7, P12 sign-off |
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

- Run P12 (section "Run P12") removed P11's misses at sign-off at their
  causes: the SRAM pairs facing their read ports cleared the router's
  window (10 markers after five iterations, 2 at sign-off, no LVS
  short), the tiles' scan inputs on their ports and the retimed
  carry-save bits make `equiv` and `rtl` prove every macro input and
  register, the top built on the current tile LEF passes `macros`, the
  repeated cloning leaves no register above 24 loads, hold at the scan
  inputs is gone, and the deck (`drc`) passes on the top's GDS.

Open, each with its figure and cause in `signoff/pending`:

- The top is not signed off. P12's sign-off misses are listed above and
  in `signoff/pending` (rows of run P12): setup at the tracker's v+2
  tables, hold at AXI inputs, port skew, slew on one net and two router
  markers. The hold, slew and marker repairs need a rerouting ECO
  (`ECO_REROUTE = 1`, now the top's setting). Variant P12f, which adds
  the clock repair for port skew and the v+2 setup miss, stopped twice
  in its incremental route on pins without an access point
  (`runs/top_route.rst` section 12.7) and has no routed figures or
  sign-off. The ECO stage now routes every net again from its guides
  (`ECO_ROUTE_ALL`), which has not yet run to its end.
- Port skew: 439 port registers of P12 are over the limit at SS, the
  input stage's registers early, from the gates' tree detour that the
  tree stage timed as M5 and the router put on M6 and M7. The next tree
  stage is to hang the gates on the register tree and to time long
  clock nets on the layers they are routed on. A second trial
  (`runs/trials/gate_taps`) hangs groups of gates on taps of the
  register tree and estimates clock wires at the mix of layers that
  P12's router used: register mean 535.2 ps at SS (705.7 in P12) and
  setup met after the tree's repair, but the output stage's gates ride
  a 370 um long-wire branch to the east edge, so 448 port registers at
  SS and 704 at FF miss the window on M5 estimates (P12: 147 and 0).
- Flat timing reads a tile-boundary hold miss at FF (-10 ps, tile 1's
  `grad[5]` to the LMS inputs) that the top's own timing passes
  (+3.4 ps). The tile's fast view gives 14 ps more clock-to-output than
  the tile's netlist: its one arc comes from the late arrival (+9.0 ps),
  and the tile SDC's 4 fF output load stays inside it (+5.3 ps)
  (`runs/flat_timing.rst`). Views written without that load, and a hold
  margin for the late arc, need a top rebuilt from its tree stage.
- The register mean is above the 520 ps that the tiles' own arrival
  would allow: 705.7 ps at SS after P12's tree (cause read,
  `runs/top_route.rst` section 12.1).
- On sign-off's extraction of P12 the `aclk` registers arrive 16.9 ps
  after the `clk` registers at SS and 9.1 ps at FF
  (`scripts/clock_means.tcl`; P11: 29.5 and 16.9 ps, integration notes
  3.3): the global route stage measures the tiles alone.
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
self-check of the timing views' arc merge (`scripts/view_arcs_check.tcl`,
run by `tclsh`), the
tile's flow through placement with `signoff run --early`, the floorplan
and scan check and the scan shift simulation, and the top's synthesis
with `signoff run --early` on its netlist. It ends with a line
`N passed, N failed`; a run of `.ci/run` on a clean clone of `a487369`
(the last commit that changes what CI reads, the views' scripts and the
merge check) with an empty HOME passed all 11 in 37 minutes, beside a
fourteen-thread route.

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
