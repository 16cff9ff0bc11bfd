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

![Top P18 by unit](runs/top_p18_placed.png)

The final top of run P18, the signed-off release build (654.480 by
327.240 um), each unit in its own colour: the SRAM column (brown) on the west edge,
the eight tiles (grey boxes) in two rows about the spine, the keep-out
(pink) in the northeast corner and the output registers (orange) against
the east edge beside the `dout` pins. The register file (light green)
stands under the AXI pins, the tracker (red) and input stage beside
the SRAMs, and the coefficient generator (blue), phasor (green) and LMS
update (purple) in the spine; black lines are the clock trunk. Drawn
by `scripts/floorplan_picture.tcl` and `scripts/floorplan_picture.py`
from P18's final database.

## Status

**Both levels are signed off on a layout that carries the RTL mends of
`6c8a970`:** tile T13 and top P18 give `SIGNOFF PASS ptc_tile` and
`SIGNOFF PASS ptc` under `--release`. Commit `6c8a970` mends three
faults of the top's RTL: an apply marker that acts a second time when
a later commit raises D, AXI readies and valids that stay up for one
`aclk` cycle into `s_axi_aresetn`, and tiles built with three taps at
any NTAPS (no netlist change at NTAPS 3).

T13 and P18 are one build, `make signoff SIGNOFF_FLAGS=--release` from
a clean clone of `46123d1` with an empty `build/`: every stage of both
levels, the sign-off runs and the project's checks ran at that commit,
whose sources, constraints and flow files are those of `fe11a55` (the
commits between change only records and documents). The figures of the
tables below come from that build.

The table below lists the layouts that ended, newest first. A level's
verdict is that of `signoff run` under `--release` unless marked.

| Top, tile | RTL | Stages ran at | Verdict |
|---|---|---|---|
| P18, T13 | with the mends | every stage of both levels `46123d1` (flow of `fe11a55`) | `SIGNOFF PASS ptc_tile` (27 checks); `SIGNOFF PASS ptc` (29 checks, `drc` on 436 windows): setup +1.2 ps at SS, hold +1.2 ps at FF. Every target of `make signoff` passes, flat timing (four sessions) and shift timing included |
| P16b, T11 | with the mends | T11: synthesis `1e2899d`, later stages `50b58e7`. P16: `50b58e7` to `8ab840b` up to its detailed route, ECO `567baab`; P16b: final stage, fill and GDS `077ee8b` | tile `SIGNOFF PASS ptc_tile`; top none, since its machine was replaced while `drc` and `rtl` ran (every earlier check passed, setup +4.7 ps at SS, hold +0.7 ps at FF). Flat and shift timing have no result |
| P16, T11 | with the mends | as above, final stage, fill and GDS `567baab` | top `SIGNOFF FAIL ptc`: hold -3.5 ps at FF on one endpoint and slew 329.9 ps against 320 ps at SS on one pin, every other check passing |
| P12g, T7 | before the mends | T7 `aa0c54e`; P12g up to its ECO with the flow files of `73f839a`, `2022fde` and `8c3d47f`, ECO at `a487369` | `SIGNOFF PASS ptc_tile` (28 checks); `SIGNOFF PASS ptc` (29 checks at `4ab78aa`, 30 under `--release` at `6287107`) |

Release 1.0 is commit `64036d9`, made from tile T7 and top P9 (routed,
not signed off). P18 with T13 is the signed-off layout that rebuilds
from one commit; its hand-off views are those of `make handoff` in that
build. A rebuild does not repeat it to the figure: T13 and T12, built
from the same files on two machines of the same kind at the same
thread count, differ from the first iteration of the detailed route
(*Anticline-PTC run table*).

Every ECO script in `flow/scripts/` is a stage of the current flow.
No script or patch of an earlier ECO has been removed from the tree.

## Targets and results

The table below sets the targets of the requirements against the
measured results. Tile figures come from run T13 and top figures from
run P18 (the release build, every stage at `46123d1`, RTL with the
mends of `6c8a970`), from their sign-off under `--release` and final
reports; bench figures from the testbenches at `e0a7936`, which
sign-off's `bench` runs again in that build.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 32 samples per clock, 34 GS/s | 32.000 samples per clock (34.006 GS/s) | top bench `test=workload` |
| Tile latency, pin to pin | at most 7 cycles | 6 (gradient), 4 (output data) | tile bench |
| Tracker loop latency | at most 11 cycles | 7 | top bench `test=loop` |
| Block latency | D + constant, same in every tile | D + 8 in all eight tiles | top bench |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS ptc_tile under `--release`, 27 checks | T13 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS ptc under `--release`, 29 checks; `drc` on 436 windows | P18 |
| Tile setup, SS / hold, FF | met | +9.7 ps / +4.0 ps | T13 |
| Top setup, SS / hold, FF | met | +1.2 ps (tracker v+2 tables) / +1.2 ps (`din[262]` input) | P18 |
| Per-stage setup at SS, tile and tracker | every stage positive | tile worst +10 ps (m+5, m pin registers); tracker v+2 +1, v+7 +7, v+8 +17, LMS update +6 ps | T13, P18 final reports |
| Port skew, `clk` | within 0.047 ns | 0.036 ns at SS, 0.026 ns at TT, 0.022 ns at FF | P18 |
| Routing and DRC, LVS | clean | 0 router markers; DRC and LVS pass at both levels | T13, P18 |
| Registers above 24 loads | none (reset and scan enable aside) | none at either level | T13, P18 final reports |
| SLVT share | at most 25% | tile 9.8%, top 4.5%, block 9.1% | T13, P18 |
| Tile utilization | 58% | 58.4% | T13 |
| Static IR drop | 3% per rail, 1.5% per level | tile 0.353% (VDD), 0.356% (VSS); top 0.903% (VDD), 0.905% (VSS) | T13, P18 |
| Power, TT, workload | (reported) | tile 25.4 mW, block 277.7 mW | T13, P18 |
| Die and keep-out | 2:1, northeast tenth | 654.480 x 327.240 um, keep-out 10.002% | frozen outline |
| Cells | tiles about 30,000, top about 18,000 | tile 52,475 final, top own logic 65,324 final | T13, P18 |
| Coverage | 90% lines and branches | 100% and 100% at both levels | T13, P18 sign-off `coverage` |
| Mutants | 85% and 70% | tile 100% (30 of 30) and 100% (20 of 20); top 30 of 30 and 19 of 20 | T13, P18 sign-off `mutants` |

## Closed and open

Closed:

- Both levels pass sign-off under `--release` on the release build
  (T13, P18, RTL with the mends of `6c8a970`), and every target of
  `make signoff` passes on it: the tile's and the top's final reports,
  floorplan and scan checks, scan shift simulations (17 chains at the
  top) and hand-off views, the four-state simulation, the scan input
  proof, flat timing across the hierarchy in all four sessions (*Flat
  timing across the hierarchy*, section 8) and shift timing at SS and
  FF on both levels (`make signoff: 0 target(s) failed`).
- `make handoff` writes every view of both levels (GDS, LEF, Liberty at
  SS and FF from one-corner sessions, both netlists, SPEF, one
  stand-alone SDC a mode, pin orders); on P18 the top's Liberty views
  give 569 clock-to-output arcs and its pin list 1,171 signal pins.
- The critical stages of the tile and the tracker under OCV are tabled
  in the specification, section 8 (runs T7 and P12g; not tabled again
  on T13 and P18, whose final reports give every stage positive).

Open:

- The top's final repair session mends a hold miss that no data-path
  swap reaches by making the capture clock earlier, and that moves the
  clock of every register under the swapped buffers. On P18 it swapped
  three such buffers over the capture register of `din[262]`, and the
  worst hold was +1.2 ps at FF in sign-off, on that path (*Top level
  clock tree and routing*, section 18).
- Margins at sign-off are thin: setup +1.2 ps at SS and hold +1.2 ps at
  FF on P18. The register tree is deep (on P18 the port registers'
  mean clock arrival is 615.3 ps at SS, against about 520 ps that the
  tiles' own arrival would allow), and the derate takes 48 to 50 ps of
  each long tracker and LMS stage on the clock side (specification
  8.3).
- A rebuild does not repeat a layout to the figure (T12 and T13), so
  the margins of a later build are known only from its own sign-off.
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
`N passed, N failed`. A run of `.ci/run` on a clean clone of
`077ee8b` with an empty HOME passed all 12. The later commits change
only the run records and this README.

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
takes about eleven hours. On the machine of T11 and P16 the tile took
1 h 45 min, and the top 2 h 20 min from its synthesis to the end of
its global route, 2 h 30 min in its detailed route, about 30 minutes
in its ECO, 2 h 47 min in the ECO's route and 1 h 45 min in its
sign-off (*Top level clock tree and routing*, section 16).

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
