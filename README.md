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

![Placed top](runs/top_p15_placed.png)

The placed top of run P15, the release build (654.480 by 327.240 um),
each unit in its own colour: the SRAM column (brown) on the west edge,
the eight tiles (grey boxes) in two rows about the spine, the keep-out
(pink) in the northeast corner and the output registers (orange) against
the east edge beside the `dout` pins. The register file (light green)
stands under the AXI pins, the tracker (red) and input stage beside
the SRAMs, and the coefficient generator (blue), phasor (green) and LMS
update (purple) in the spine. Drawn by `scripts/floorplan_picture.tcl`
and `scripts/floorplan_picture.py` from the placed database.

## Release 1.0

Release 1.0 is commit `64036d9`, made from the best routed build of
each level at the time: tile T7, which gives `SIGNOFF PASS ptc_tile`
(also under `--release`), and top P9, routed but not signed off
(*Top level clock tree and routing*, section 9).

**The design is not signed off.** The requirements ask for one `make
signoff` from a clean checkout to give `SIGNOFF PASS` at every level
with the project's checks passing, and no such run has ended. Commit
`6c8a970` mended three faults of the top's RTL (tiles built with three
taps at any NTAPS, an apply marker acting twice when a commit raises D,
AXI readies and valids up for one cycle into `s_axi_aresetn`), which
changes the top's netlist but not the tile's. The best builds pass
sign-off separately, on the RTL before those mends: top P12g with tile
T7, signed off at `4ab78aa` (`SIGNOFF PASS ptc`, 29 checks, and 30 under
`--release` at `6287107`; `SIGNOFF PASS ptc_tile`, 28 checks). P12g's
stages before its ECO were built with earlier flow files (`73f839a`,
`2022fde`, `8c3d47f`), so it does not rebuild from one commit.

The release build with the mends is `make signoff SIGNOFF_FLAGS=--release`
from a clean clone (*Anticline-PTC run table*). Its first run, tile T10
and top P15, ended `SIGNOFF PASS ptc_tile` and `SIGNOFF FAIL ptc`, both
under `--release`. T10's stages ran at `b63f94a`, whose tile sources,
constraints and flow files are those of the later commits, and P15's at
`e0a7936` up to its detailed route and at `ebe75ea` for its ECO. P15
missed setup by 67.2 ps at SS (92 endpoints), hold by 34.2 ps at FF
(365 endpoints) and port skew at FF (0.055 ns), and left eight router
markers with one short; every other check passed, `drc` included. Its
ECO repaired setup, the clock and hold on the first route's wires and
then routed every net again, and its new global route chose every
net's layers without the first route's resistance-aware assignment:
the path that fails lost 110 ps of wire delay on the same cells (*Top
level clock tree and routing*, section 15.3). `44ab81a` gives that
route the first route's setting and lets the ECO's detailed route run
to iteration 10; `50b58e7` adds a final stage that times the ECO's
route on its own extraction and swaps cells to SLVT on the paths within
5 ps of failing, leaving out cells with little hold slack, and has the
top's ECO repair hold with an 8 ps margin. P15's ECO run again at
`44ab81a` (P15b) was lost with its machine before it ended.

The run now in progress is tile T11 and top P16, from a clean clone of
`1e2899d` brought to `1127d38` on a new machine that held no earlier
build. T11 gives `SIGNOFF PASS ptc_tile` under `--release` (setup
+7.3 ps, hold +5.8 ps), and its hand-off views and checks pass
(*Tile clock tree and routing*, section 10). P16 read setup -78.7 ps
at SS at its global route; its detailed route ended with 0 markers, and
its extraction read -70.7 ps at SS and hold -7.0 ps at FF. Its ECO
(`1127d38`: the ECO's detailed route is now a stage of its own, and a
cell that the legalizer cannot place within its default reach is placed
again with a wider one) repaired setup to +1.4 ps on that route's wires
and made its new global route; on that route's own parasitics it reads
-45.2 ps at SS, against -79.4 ps for the same route of the design
without the ECO, whose extraction reads -70.7 ps. Timed endpoint by endpoint on the first
route, a global route's estimate reads hold at FF 10 ps better than extraction on
average (up to 42 ps), and on the ECO's route it already reads 24
input-stage registers below zero at FF; the final stage has no hold
repair. The ECO's full detailed route was therefore stopped in its first
iteration. The ECO run again at `758d617`, routing only the changed
nets and keeping the other wires, stopped in each of three attempts at
the start of the detailed route's third iteration on a pin without an
access point (DRT-1231), on scan pins of untouched registers, and the
make ended there. From `8981f91` the ECO destroys every wire and routes
every net on the guides of the incremental global route, as P12g's ECO
did. Run at `567baab` (flow files of `8981f91`), that route ended with
0 markers after 2 h 47 min, and the final stage's swaps brought setup
at SS to +4.7 ps. P16's sign-off under `--release` ended `SIGNOFF
FAIL ptc` on two checks, each on one item: hold at FF by 3.5 ps at
`u_lms.input_grad[358]` (from tile 7's `grad[36]` through one LVT
buffer) and slew at SS at one pin (329.9 ps against 320). Every other
check passed, `drc`, `lvs` and port skew included. `994e920` and
`077ee8b` add a repair session to the top's final stage that mends
such misses by Vt swap alone: a faster driver for slew, a slower cell
on the path for hold, and, where the path has none, an earlier capture
clock (clock buffers from the leaf up to SLVT, each kept only if the
worst hold rose and setup gained no miss). On a copy of P16's final
database it left no hold or slew miss, with the worst hold at
+0.03 ps on a port path (*Top level clock tree and routing*, sections
16 to 16.6). The flow
from an empty `build/` is longer than a session on this machine, so P16
goes on where its build folder is kept. The builds before P15 (T8 and P13 at `5be90dd`, T9 and P14 at
`89b77bf`) were stopped in the top's detailed route and lost with
their machines.

## Targets and results

The table below sets the targets of the requirements against the
measured results. Tile figures come from run T7 (flow of `aa0c54e`,
sign-off repeated with the same figures up to `4ab78aa`), top figures
from run P12g with T7 (sign-off at `4ab78aa`, RTL before the mends of
`6c8a970`), and bench figures from the testbenches at `e0a7936`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 32 samples per clock, 34 GS/s | 32.000 samples per clock (34.006 GS/s) | top bench `test=workload` |
| Tile latency, pin to pin | at most 7 cycles | 6 (gradient), 4 (output data) | tile bench |
| Tracker loop latency | at most 11 cycles | 7 | top bench `test=loop` |
| Block latency | D + constant, same in every tile | D + 8 in all eight tiles | top bench |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS ptc_tile, 28 checks, also with `--release` | T7 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS ptc, 29 checks, 30 with `--release`; `drc` on 436 windows | P12g |
| Tile setup, SS / hold, FF | met | +7.8 ps / +5.3 ps | T7 |
| Top setup, SS / hold, FF | met | +0.4 ps (LMS update) / +0.9 ps (AXI4-Lite input) | P12g |
| Per-stage setup at SS, tile and tracker | every stage positive | tile worst +7.8 ps (m+1); tracker v+2 +8.5, v+7 +5.0, v+8 +11.0, LMS update +0.4 ps | T7, P12g (specification 8.2, 8.3) |
| Port skew, `clk` | within 0.047 ns | 0.033 ns at SS | P12g |
| Routing and DRC, LVS | clean | 0 router markers; DRC and LVS pass at both levels | T7, P12g |
| Registers above 24 loads | none (reset and scan enable aside) | none at either level | T7, P12g final report |
| SLVT share | at most 25% | tile 9.4%, top 3.9%, block 8.7% | T7, P12g |
| Tile utilization | 58% | 58.4% | T7 |
| Static IR drop | 3% per rail, 1.5% per level | tile 0.354% (VDD), 0.358% (VSS); top 0.96% (VDD), 0.90% (VSS) | T7, P12g |
| Power, TT, workload | (reported) | tile 25.4 mW, block 277.6 mW | T7, P12g |
| Die and keep-out | 2:1, northeast tenth | 654.480 x 327.240 um, keep-out 10.002% | frozen outline |
| Cells | tiles about 30,000, top about 18,000 | tile 52,478 final, top own logic 64,739 final | T7, P12g |
| Coverage | 90% lines and branches | 100% and 100% at both levels | sign-off `coverage` |
| Mutants | 85% and 70% | tile 100% and 100%; top 30 of 30 and 19 of 20 | sign-off `mutants` |

## Closed and open

Closed:

- Both levels pass sign-off on their best builds (above, RTL before
  `6c8a970`), with the project's checks passing on them: flat timing across the hierarchy
  in all four sessions (*Flat timing across the hierarchy*, section 7), shift timing, the scan
  shift simulation through all 17 chains, the floorplan and scan check,
  the four-state simulation and the scan input proof.
- `make handoff` writes every view of both levels (GDS, LEF, Liberty at
  SS and FF from one-corner sessions, both netlists, SPEF, one
  stand-alone SDC a mode, pin orders). The top's LEF and Liberty read
  back in a fresh session on P12g (1,171 signal pins, 569
  clock-to-output arcs).
- The critical stages of the tile and the tracker under OCV are tabled
  in the specification, section 8.

Open:

- The clean-clone `make signoff` of the mended RTL (above). Until it
  ends, the design is not signed off.
- P16's final stage with the repair session of `077ee8b` (run P16b)
  has not yet ended its sign-off: every check up to `lvs` passed,
  slack and electrical included (setup +4.7 ps at SS, hold +0.7 ps at
  FF), with `drc` and `rtl` still running and flat and shift timing not
  yet run on it. Its hold mend makes the clock earlier
  for every register under two clock buffers (one drives 15 leaf
  buffers), and leaves the worst hold at +0.03 ps on a port path whose
  budget counts from a register that the SDC picks near the mean
  arrival (*Top level clock tree and routing*, section 16.6).
- Margins at sign-off are thin: setup +0.4 ps at SS and hold +0.9 ps at
  FF on P12g. The register tree is deep (mean 638.1 ps at SS against
  about 520 ps that the tiles' own arrival would allow), and the derate
  takes 48 to 50 ps of each long tracker and LMS stage on the clock
  side (specification 8.3).
- The flow's stages before the route read the SDC on a tree without
  wires, so their port-path figures are offset from sign-off's
  (*Top level clock tree and routing*, section 12.9).
- The fractional delay estimate is quantization-limited at 30 to
  50 MHz tones: `model/loop_gains.py` ends `LOOP GAINS FAIL` on two
  items, a 40 MHz residual jitter line of 0.542 and 0.483 of the
  injected one with the 10-bit phase table (specification 6.2; row
  `loop_gains` in `signoff/pending`). At 40 MHz and +100 ppm the
  standing `tau` is a miss as well: the integrator's dead zone lets the
  loop come to rest anywhere within it, and over the script's case on
  stream seeds 20 to 27 its magnitude is 0.0006 to 0.157 samples, 3 of
  8 below the 0.02 bound. The script runs seed 20 only (0.0131) and
  passes it (specification 6.2).
- Top mutant 90 (`cfg_we_q & ~cfg_addr_q[5]` stuck at 1 in tile 5's
  rotation write decode) survives at the top: no port sequence reaches
  it, since only a power-up value of the unreset `request_entry`
  register exposes it. The tile bench kills it.
- The AXI ready signals fall two `aclk` edges after `rst_n` is first
  sampled low (interface section 5.1).
- The tiles take only the core reset. An AXI reset first sampled low at
  edge `y` drops the top's loads of an apply in flight from `y+2` on,
  but a marker already on the tiles' `cfg_apply` pins still loads their
  active copies up to `y+2`, so `STATUS[0]` and the tiles' enable can
  differ until the resend's apply (interface section 5.2).
- No row of `signoff/pending` is a fault of the `signoff` command.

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
top bench at NTAPS 4 and 5 (`scripts/taps_bench.sh`, which builds a copy
of the bench whose `dut` takes the bench's NTAPS, since the sign-off
bench runs the default of 3 and may not override it), the
self-check of the timing views' arc merge (`scripts/view_arcs_check.tcl`,
run by `tclsh`), the
tile's flow through placement with `signoff run --early`, the floorplan
and scan check and the scan shift simulation, and the top's synthesis
with `signoff run --early` on its netlist. It ends with a line
`N passed, N failed`; a run of `.ci/run` on a clean clone of `758d617`
with an empty HOME passed all 12 at low priority beside the top's flow,
on the machine of runs T11 and P16. `8981f91` changes only the top's
ECO script and settings, which no CI check runs; a run on a clean
clone of it with an empty HOME passed all 12. `077ee8b` adds the top's
final repair session to the Makefile and the flow scripts; a run on a
clean clone of it with an empty HOME passed all 12 (21:46, beside the
top's sign-off). The later commits change only the run records and
this README.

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
since they read both sign-off runs. A level's sign-off target fails
unless its verdict is `SIGNOFF PASS` (`SIGNOFF OPEN` exits 0), and the
final summary names each target that failed. The floorplan check on the
final databases also holds the SLVT share to 25% at each level and over
the block (eight tiles and the top). `SIGNOFF_FLAGS=--release` passes
the release bars to both sign-off runs. The flow from an empty `build/`
takes longer than ten hours (run T8 and the top after it,
*Tile clock tree and routing*, section 7; on the machine of T11 the tile
took 1 h 45 min and the top 2 h 20 min from its synthesis to the end of
its global route, then 2 h 30 min in its detailed route and 15 to 30
minutes in the ECO's first stage).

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
