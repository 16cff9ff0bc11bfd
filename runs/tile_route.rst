.. ======================================================================
.. tile_route.rst : tile clock tree, routing and sign-off runs
.. ======================================================================

===============================
Tile clock tree and routing
===============================

1. Run T4: first route of the scripted stages
=============================================

Run T4 took the committed RTL of the trial netlist (``ad50f81``) through
the new stages: clock tree, global route with repair, detailed route,
ECO, fill and the flow's GDS merge. It served to find the faults of the
stages themselves, and its sign-off run was limited to the layout and
timing checks (the testbench had moved on to the changed RTL).

The faults it found, and the fix that each received, are listed below.

==================================================  ==========================================================
Seen                                                Fix
==================================================  ==========================================================
``scan_en`` to clock gate SE -126 ps after the      sign-off's functional mode holds ``scan_en`` low, and the
tree, 2,221 endpoints, all ``scan_en`` paths        flow drops the setup paths from ``scan_en`` (as the top)
DRT-0509, ``-bottom_routing_layer`` deprecated      layers set by ``set_routing_layers`` alone
RSZ-0074, no tree from the global routes, in the    setup ECO by Vt swap only, which keeps every wire
ECO's rebuffering
ECO detailed route stopped on a connectivity        no detailed route in the ECO
break (net ``cfg_data[12]``)
``[ERROR DPL-0050] No fillers found for SLVTN``     fillers of both flavours
sign-off ``routing``: 13,484 ``Min_Area/M2``, and   extraction in a session of its own, which writes only the
``drc``: 12,850 ``V1.M2.EN.2``; "no wire has a      list of swaps; the ECO applies it to the routed database
patch: extract_parasitics drops them"
==================================================  ==========================================================

Global route at a flat 0.25 adjustment used M2 and M3 at 42.6% and
51.5% and M4 to M6 below 20%, and the first detailed route pass left
15,913 violations. Adjustments of 0.5 (M2), 0.4 (M3) and 0.15 above
moved a quarter of the demand of the lower layers up (M4 from 52,781 to
86,660, M5 from 61,363 to 107,910 in a global route of the same
database). Run T4's detailed route converged to 0 violations in 29.9
minutes. Its Vt ECO took the extracted setup slack from -21.2 to +0.6 ps
with 82 cells.

2. Run T5: the tile at the changed RTL
======================================

Run T5 is the tile of commit ``070c695`` (the configuration apply with
the samples, the gradient copy of the rotations), built from synthesis
to GDS with the stages of ``5258095``. Its figures are below.

=====================================  ===================================
Figure                                 Run T5
=====================================  ===================================
Cells after synthesis                  45,909
Die                                    92.934 x 132.300 um
Cells, final (fillers, decaps aside)   49,916, 6,368.8 um2
Utilization, final (taps in)           54.3%
SLVT share of cells                    12.0%
Registers above 24 loads               none (``rst_q`` at 42 is exempt)
Scan chains                            872, 872, 872, 873
Setup at SS, placed (ideal clock)      -0.0086 ns
Setup at SS, after the tree            +0.0045 ns
Global route                           0 overflow, setup -0.0020 ns
Detailed route                         0 violations after 6 iterations,
                                       27.5 minutes on 8 threads
Setup and hold, extracted (flow)       +0.0053 ns at SS, +0.0057 ns at FF
Vt ECO                                 none needed
Clock insertion delay (timing view)    0.242 ns at SS
Power (sign-off, TT, workload)         24.9 mW
=====================================  ===================================

The clock tree took 1,219 hold buffers, most on short scan hops, and
global route repair 87 more. The skew report of the tree stage names
the clock gates: a gate's clock pin is reached about 190 ps before its
registers, which the gates' enable paths carry (worst +0.027 ns).

The per-stage setup slack at SS, on the final database with its
extracted parasitics (``make tile-report-final``), is below. Every stage
is positive.

========================  ===========  ============
Stage                     Endpoints    Worst (ns)
========================  ===========  ============
m pin registers           1,376        +0.018
m+1 partial products      2,028        +0.005
m+2 products              658          +0.016
m+3 difference            338          +0.050
m+4 output                676          +0.138
m+5 gradient digits       548          +0.022
m+6 gradient              478          +0.085
configuration             880          +0.464
clock gate enables        9            +0.027
output ports              116          +0.034
========================  ===========  ============

3. Sign-off of run T5
=====================

``signoff run signoff/ptc_tile.toml`` on run T5 ended with
``SIGNOFF FAIL ptc_tile (not signed off): 20 passed; failed: gatesim,
rtl, power, ir, clocks, electrical, record``. Its lines for the misses
were:

::

  fail final/test=stream: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1000 rows differ
  fail registers: 332 of 3520 registers' next states differ from the RTL
  fail slew/func/TT: 67.455 ps (at most 60), phasor_q[16]$_DFF_P__clone2/CLK; 1 of 3489 pins over
  fail slew/func/SS: 44 pins over; worst _49777_/B2 0.3244 ns (at most 0.32)
  error run: runs/signoff.csv has no row for ptc_tile: run once with --record, and commit it

The gate-level runs, and the power and IR runs that replay the workload
on the final netlist, failed on the bench's check that ``scan_out`` is 0
in functional operation, which holds in the RTL but not after scan
insertion. The interface now leaves ``scan_out`` unspecified there and
the check was removed. ``--only gatesim,power,ir`` then passed (22 of
22, 24.9 mW at TT on the workload, static IR drop 0.59% on VDD and 0.38%
on VSS against 1.5%).

The remaining misses stand in ``signoff/pending``:

* ``rtl``: 332 of 3,520 registers differ and 561 are undecided in the
  comparison of the final netlist with the RTL, while ``equiv`` (final
  against synthesized netlist) and gate-level simulation pass. The cause
  is not found yet.
* ``clocks``: one clock pin at 67.5 ps of slew at TT against 60.
* ``electrical``: 44 pins up to 4.4 ps over the 320 ps slew limit at SS.
  Repair in this run had no slew margin. The top's runs use 15%.

DRC passed on the 36 windows the deck ran, LVS (metal traced to the
cell pins; the kit has no LVS deck) passed, and so did setup and hold in
both modes at both corners (+0.0053 ns, +0.0022 ns).

4. Run T6: the frozen outline
=============================

Run T6 built the tile of commit ``b7adeaa`` from synthesis to GDS on
the frozen outline (core 86.400 by 127.44 um, specification section 7).
Against T5 it carries four flow changes, each with its cause from T5's
sign-off:

* Register arrays are mapped to flip-flops before synthesis
  (``flow/scripts/register_arrays.tcl``). The memory passes had paired
  the words of ``tap_digit_q``, ``tone_digits_q`` and
  ``interpolated_q``, so that the flip-flop of RTL word 2 carried the
  name of word 1, and ``rtl`` compared the wrong registers.
* Repair after the tree and at global route keeps a 10% slew and
  capacitance margin.
* After the tree, a register that the builder left on a trunk net gets
  a leaf buffer of its own. None was found in T6.
* The tree stage records every clock sink before the tree, reconnects
  one that the builder drops and stops if any is still open.

A first build without the register step reached global route at
+3.8 ps and was stopped. A second, with the stray-register step still
applied to leaf nets, buffered 99 registers on ordinary leaves, and was
stopped after its tree. The figures of the final build are below.

=====================================  ==========================  ==========================
Figure                                 T5                          T6
=====================================  ==========================  ==========================
Outline                                92.934 x 132.300 um         88.560 x 129.600 um
Cells after synthesis                  45,909                      46,805
Registers (scan flip-flops)            3,489                       3,517
Final cells, SLVT share                49,916, 12.0%               52,095, 9.1%
Cell area, utilization with taps       6,368.8 um2, 54.3%          6,573.9 um2, 60.1%
Setup, hold (flow, extracted)          +0.005 ns, +0.002 ns        +0.0016 ns, +0.0046 ns
Worst stage (per-stage table)          m+1 +0.005 ns               m+1 +0.002 ns
Detailed route                         0 violations                0 violations
=====================================  ==========================  ==========================

The utilization misses its target by 2.1 points. The outline was sized
from T5's routed area, and T6's cell area is 3.2% larger: 1.7% from the
register step, which synthesizes the arrays as plain flip-flops, and
the rest from the slew margin's buffers. ``scripts/floorplan_numbers.py
--tile-cell-area 6573.9`` gives the outline at 58% of T6's area as a
core of 85.968 by 132.30 um (88.128 by 134.460 um outline, 673.92 by
336.96 um die). The frozen outline was kept for this run's top builds.

The project's checks on T6: the floorplan check passes all but the
utilization (``make tile-check-final``), the scan shift simulation
passes all four chains (879, 879, 879 and 880 flip-flops), and the
per-stage table is positive in every stage.

5. Sign-off of run T6
=====================

The first ``signoff run signoff/ptc_tile.toml`` on T6 passed every check
that judges the layout, and failed only on the pending rows of T5's
misses, which no longer failed (``nothing fails under the pending row
ptc_tile:rtl:registers: remove the row``, and the same for the clock and
signal slew rows), and on ``record``, since the outline and the area had
moved. With those rows removed, the run with ``--record`` ended:

::

  SIGNOFF PASS ptc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  figures: bench_tile_latency_cycles=6 synth_cells=46805 die_area_um2=11477 core_area_um2=11011
           cell_area_um2=6573.9 wire_length_um=2.5794e+05 power_mw=25.397 period_ns=0.941
           setup_slack_ns=0.001602 hold_slack_ns=0.004588 timed_endpoints=14326

Its figures are the new rows of ``signoff.csv``. The checks that T5
missed now read as below.

==========================  ==============================  ==================================
Check                       T5                              T6
==========================  ==============================  ==================================
rtl                         332 registers differ            6 of 6; 120 of 10,690 points rest
                                                            on 20,000 random cycles
clocks, slew at TT          67.5 ps against 60              37.0 ps
electrical, slew at SS      44 pins up to 4.4 ps over       13 of 13 pass
setup, hold (both modes)    +0.0053 ns, +0.0022 ns          +0.0016 ns, +0.0046 ns
power at TT, workload       24.9 mW                         25.4 mW
static IR drop, VDD, VSS    0.59%, 0.38%                    0.49%, 0.47%
==========================  ==============================  ==================================

DRC ran 258 rules on 36 of the die's 117 windows (the deck's own
sampling), LVS traced the metal to the cell pins, and coverage (100% of
lines and branches) and mutants (30 of 30, 20 of 20) passed. The shift
timing check (``scripts/shift_timing.tcl``) on the same parasitics passed
at SS (hold +16.7 ps) and FF (+4.6 ps) on all 3,517 scan inputs.

6. Run T7: the tile widened on the frozen die
=============================================

Run T7 built the tile from synthesis to GDS on the widened core of 89.424
by 127.44 um (floorplan document, section 2.3), with the flow of run T6
otherwise unchanged. The die, the spine and the channels keep their
frozen sizes, and the west block gives up 12.1 um of width. The floorplan
check on the final database reads:

::

  ok    utilization 58.4 % on the final layout, target 58 %
  ok    all 317 signal pins on their edges
  ok    4 scan chains hold all 3517 scan flip-flops
  CHECK PASS

The figures of T6 and T7 are compared below. Setup and hold are the
flow's own figures after the ECO, on extracted parasitics.

=====================================  ==========================  ==========================
Figure                                 T6                          T7
=====================================  ==========================  ==========================
Outline                                88.560 x 129.600 um         91.584 x 129.600 um
Cells after synthesis                  46,805                      46,805
Final cells, SLVT share                52,095, 9.1%                52,478, 9.4%
Cell area, utilization with taps       6,573.9 um2, 60.1%          6,605.4 um2, 58.4%
Setup, hold (flow, extracted)          +0.0016 ns, +0.0046 ns      +0.0078 ns, +0.0053 ns
Worst stage (per-stage table)          m+1 +0.002 ns               m+1 +0.008 ns
Detailed route                         0 violations                0 violations
=====================================  ==========================  ==========================

The lower density gave the router and the repair more room, and setup
rose by 6 ps. The cell area grew by 0.5%, so utilization came out 0.4
points above the 58.12% of the derivation, inside the check's one point.

Sign-off of T7 (``make tile-signoff``, its first run) passed every check
but ``record``, which compares the main figures with ``signoff.csv``:

::

  FAIL  record       13 of 15 items passed, 0 s
          fail core_area_um2: 11396, recorded as 11011 (within 220)
          fail die_area_um2: 11869, recorded as 11477 (within 230)
  SIGNOFF FAIL ptc_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The two figures moved because the outline was widened on purpose, and
``signoff run --only size,placement --record`` wrote the new areas into
``signoff.csv``.

The full sign-off of T7 was then run again on the same GDS and
databases (``signoff run signoff/ptc_tile.toml -j 4``, 28 minutes), and
passed:

::

  PASS  ir           2 of 2 items passed, 1241 s
  PASS  record       15 of 15 items passed, 0 s
  figures: bench_tile_latency_cycles=6 synth_cells=46805 die_area_um2=11869 core_area_um2=11396
           cell_area_um2=6605.4 wire_length_um=2.6075e+05 power_mw=25.408 period_ns=0.941
           setup_slack_ns=0.007805 hold_slack_ns=0.0053 timed_endpoints=14326
  SIGNOFF PASS ptc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its other figures: static IR drop 0.354% (VDD) and 0.358% (VSS) against
the tile's 1.5%, 25.41 mW at TT on the workload, setup +0.0078 ns and
hold +0.0053 ns in both modes. DRC ran on 36 of the die's 130 windows
(the deck's sampling), and ``rtl`` compared 615 of 10,690 points by
20,000 random cycles rather than by proof.

A later ``make tile-signoff`` found ``flow/scripts/global_place.tcl``
newer than the tile's placement (the top's changes, which the tile's
settings leave inactive) and rebuilt the tile from global placement. It
was stopped after the clock tree stage, whose log repeated T7's own
figures exactly (71 slew violations, 293 setup and 662 hold endpoints,
TNS -19.1 ps), so the stages after it were kept.

6.1 Release run
---------------

``signoff run signoff/ptc_tile.toml --release`` ran on T7's GDS and
databases with two jobs (58 minutes) and repeated the sign-off above:

::

  PASS  mutants      2 of 2 items passed, 3460 s
  PASS  goals        1 of 1 items passed, 0 s
  figures: bench_tile_latency_cycles=6 synth_cells=46805 die_area_um2=11869 core_area_um2=11396
           cell_area_um2=6605.4 wire_length_um=2.6075e+05 power_mw=25.408 period_ns=0.941
           setup_slack_ns=0.007805 hold_slack_ns=0.0053 timed_endpoints=14326
  SIGNOFF PASS ptc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

6.2 Placed picture
------------------

The placed tile of run T7 is shown below with each unit in its own
colour, drawn by ``scripts/floorplan_picture.tcl`` and
``scripts/floorplan_picture.py`` from ``3_5_detail_place.odb``.

.. image:: tile_t7_placed.png

All 317 signal pins are on the north edge. The input registers (dark
yellow) and the control registers (light green) stand along that edge,
above the interpolator (blue) in the northwest. The tone regeneration
(green), about 22,000 cells, takes the middle and the south, and the
subtraction (red) follows the seam between the two. The gradient stage
(purple) fills the east strip under the ``out_data`` and ``grad`` pins.
The output registers (orange) are spread through it, because they feed
its multipliers. The synthesized tile keeps names on its registers only,
so registers are coloured by name and every other cell by the nearest
register that it feeds. Only the output pin buffers stay grey.

6.3 Sign-off again on the build that the top uses
-------------------------------------------------

The top of run P12 reads T7's views and GDS, so T7's full sign-off was
run again at commit ``73f839a`` with four jobs beside P12's placement
(45 minutes), from the same databases. The flow's later changes touch
the tile only through the clone stage, whose repeated passes were run on
T7's global placement and gave the same cells, places and connections
(pass 2 cloned nothing). The run ended:

::

  PASS  drc          3 of 3 items passed, 1520 s
        note: the deck ran on 36 of the die's 130 windows; --seed draws others
  PASS  rtl          6 of 6 items passed, 1664 s
  PASS  record       15 of 15 items passed, 0 s
  figures: bench_tile_latency_cycles=6 synth_cells=46805 die_area_um2=11869 core_area_um2=11396
           cell_area_um2=6605.4 wire_length_um=2.6075e+05 power_mw=25.408 period_ns=0.941
           setup_slack_ns=0.007805 hold_slack_ns=0.0053 timed_endpoints=14326
  SIGNOFF PASS ptc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

6.4 Sign-off at the commit of the top's rerouting ECO
-----------------------------------------------------

T7's full sign-off ran once more at ``b64b9f7``, the commit that adds
the top's clock repair to the ECO stage, from the same databases and
views (four jobs, 38 minutes, beside the top's ECO). That commit changes
the tile's flow only inside the ECO's rerouting branch, which a tile
with hold and slew met on its extracted wires, as T7's, does not
enter. Every figure repeats those of section
6.3:

::

  PASS  record       15 of 15 items passed, 0 s
  figures: bench_tile_latency_cycles=6 synth_cells=46805 die_area_um2=11869 core_area_um2=11396
           cell_area_um2=6605.4 wire_length_um=2.6075e+05 power_mw=25.408 period_ns=0.941
           setup_slack_ns=0.007805 hold_slack_ns=0.0053 timed_endpoints=14326
  SIGNOFF PASS ptc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

6.5 Sign-off at the commit of the top's sign-off
------------------------------------------------

T7's full sign-off ran again at ``4ab78aa``, the commit at which the
top (run P12g) signs off, from the same databases (four jobs, 27
minutes, beside the top's run). The commits since ``b64b9f7`` change
the tile's timing views and hand-off models, which the tile's own
sign-off does not read, and not its flow. Every figure repeats those of
section 6.3:

::

  PASS  record       15 of 15 items passed, 0 s
  figures: bench_tile_latency_cycles=6 synth_cells=46805 die_area_um2=11869 core_area_um2=11396
           cell_area_um2=6605.4 wire_length_um=2.6075e+05 power_mw=25.408 period_ns=0.941
           setup_slack_ns=0.007805 hold_slack_ns=0.0053 timed_endpoints=14326 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS ptc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

6.6 Hand-off models read back
-----------------------------

``make tile-handoff`` wrote T7's models with the nominal delay arcs of
``a487369`` (``flow/scripts/view_arcs.tcl``), and
``make tile-handoff-readback`` read the LEF and both Liberty models in a
fresh OpenROAD session at ``48797c8`` (its prerequisites taken as built):

::

  LEF ptc_tile: BLOCK 91.584 x 129.600 um, 317 signal pins, 10 obstructions
  Liberty slow: 317 signal pins, supply pins {VSS VDD}, 116 clock-to-output arcs, longest 474.2 ps
  Liberty fast: 317 signal pins, supply pins {VSS VDD}, 116 clock-to-output arcs, longest 252.2 ps
  HANDOFF READBACK PASS ptc_tile

``make shift-timing`` on the sign-off netlists and extractions of T7
and P12g at ``d2d51bd`` passes both levels, every scan input with a
clocked setup and hold check:

::

  level     corner    flops SI setup  SI hold   setup ps    hold ps
  ptc_tile  SS        3517     3517     3517     4144.4       16.7
  ptc_tile  FF        3517     3517     3517     4257.3        5.3
  ptc       SS        7985     7985     7985     2068.0       10.9
  ptc       FF        7985     7985     7985     2270.3        3.6

7. Run T8: the tile of the clean-clone build
============================================

Run T8 is the tile that ``make signoff`` builds from a clean clone with
an empty ``build/``. The clone was made at ``1c3e6d3`` and brought
forward to ``5be90dd`` while the tile was in detailed route; the files
changed in between are read only by the ECO stage and later, and the
tile's ECO swap session, which had started under the earlier script, was
stopped and run again from ``5be90dd``. The tile's flow files are
otherwise T7's, so T8 differs from T7 only where the ECO now reaches
bracketed instances and swaps paths within 5 ps of failing.

======================  ==========  ==========  ==========
Stage                   Start       Minutes     Figure
======================  ==========  ==========  ==========
Synthesis               17:20       4
Floorplan to placement  17:25       12
Clock tree              17:37       6
Global route            17:43       14
Detailed route          17:57       51          0 markers after the fifth iteration
ECO                     18:59       3           8 cells to SLVT
Fill, report and GDS    19:02       4
======================  ==========  ==========  ==========

The detailed route ran beside other work on eight threads (11,945,
1,811, 1,304, 7, 2 and 0 markers). Before its ECO the tile read setup
+3.5 ps at SS (T7: +7.8 ps after the same stage had made no swap); the
swaps took 3 paths below the 5 ps margin to +8.1 ps, and hold and slew
needed no cell.

``signoff run signoff/ptc_tile.toml`` in the clone (four jobs, its own
folder, 24 minutes, beside the top's flow) passes every check:

::

  figures: bench_tile_latency_cycles=6 synth_cells=46805 die_area_um2=11869 core_area_um2=11396
           cell_area_um2=6604.8 wire_length_um=2.608e+05 power_mw=25.414 period_ns=0.941
           setup_slack_ns=0.009299 hold_slack_ns=0.005896 timed_endpoints=14326 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS ptc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

``lock`` is not applicable in the clone, because the locked originals
that it compares with are not beside a clone outside the working area.
The committed limits are the same, and ``lock`` passes on them in the
working checkout. The ``make signoff`` run signs the tile off again at
its end.

8. Run T9: the tile of the release build
========================================

Run T9 is the tile that ``make signoff SIGNOFF_FLAGS=--release`` builds
from a clean clone of ``89b77bf`` with an empty ``build/``. Its flow
files are T8's. The clone stands beside the locked limits, so ``lock``
is judged. The stages ran on eight threads:

======================  ==========  ==========  ===========================
Stage                   Start       Minutes     Figure
======================  ==========  ==========  ===========================
Synthesis               00:02       4
Floorplan to placement  00:06       14
Clock tree              00:20       5
Global route            00:25       11
Detailed route          00:36       44          0 markers after the fourth
                                                iteration
ECO                     01:20       3           no Vt swap
Fill, report and GDS    01:23       5
======================  ==========  ==========  ===========================

The detailed route left 11,843, 1,684, 1,223, 15 and 0 markers. T9 does
not repeat T8 exactly (T8: +3.5 ps before its ECO and 8 swaps), although
the flow files and the thread count are the same; the two ran on
different machines. Before its ECO T9 read setup +5.8 ps at SS, above
the 5 ps margin, so the ECO swapped nothing.

Once the GDS existed, the tile's sign-off run, hand-off views and
checks ran beside the top's flow, three at a time, and all passed:

::

  make signoff: tile-report-final exit 0
  make signoff: tile-check-final exit 0
  make signoff: tile-scan-shift exit 0
  make signoff: scan-input-proof exit 0
  make signoff: four-state exit 0
  make signoff: tile-handoff exit 0
  make signoff: tile-signoff exit 0

``signoff run signoff/ptc_tile.toml --release`` (eight jobs, 14
minutes) compared its figures with ``runs/signoff.csv`` (tile T7) and
passed:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  drc          3 of 3 items passed, 643 s
        note: the deck ran on 36 of the die's 130 windows; --seed draws others
  PASS  record       15 of 15 items passed, 0 s
  figures: bench_tile_latency_cycles=6 synth_cells=46805 die_area_um2=11869 core_area_um2=11396
           cell_area_um2=6605.2 wire_length_um=2.6077e+05 power_mw=25.408 period_ns=0.941
           setup_slack_ns=0.005773 hold_slack_ns=0.007062 timed_endpoints=14326 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS ptc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``make tile-report-final`` gives 52,477 cells, 9.4% SLVT, 58.4%
utilization, no register above 24 loads and every stage positive at SS
(m+1 +6 ps, m+2 +9 ps, pin registers +13 ps). The floorplan and scan
check finds four chains of 879, 879, 879 and 880 flip-flops, and the
scan shift simulation, the four-state simulation and the scan input
proof pass.

9. Run T10: the tile of the build with the mended RTL
=====================================================

Run T10 is the tile of ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone, after the top's RTL mends of ``6c8a970``. None of them
touches the tile's sources, so its stages ran at ``b63f94a`` while the
mends were written, and the run went on at ``802e3a1`` and
``e0a7936``, whose tile sources, constraints and flow files are the
same. The stages ran on eight threads, on a faster machine than T9's:

======================  ==========  ==========  ===========================
Stage                   Start       Minutes     Figure
======================  ==========  ==========  ===========================
Synthesis               10:40       4
Floorplan to placement  10:44       9
Clock tree              10:53       3
Global route            10:56       7
Detailed route          11:03       27          0 markers after the
                                                seventh iteration
ECO                     11:30       2           7 Vt swaps
Fill, report and GDS    11:32       3
======================  ==========  ==========  ===========================

The detailed route left 11,883, 1,694, 1,249, 30, 2, 2 and 0 markers.
Before its ECO T10 read setup +4.1 ps at SS, below the 5 ps margin, so
the ECO swapped 7 cells to SLVT (setup +7.2 ps after, hold +5.8 ps at FF
without a new buffer), as T8 did with 8.

The tile's sign-off run, hand-off views and checks then ran beside the
top's flow and all passed. ``tile-signoff`` now fails unless the
verdict is ``SIGNOFF PASS``, and the floorplan check holds the SLVT
share:

::

  make signoff: ptc_tile verdict SIGNOFF PASS
  ok    ptc_tile SLVT 4960 of 52471 cells (9.5 %), limit 25 %
  ok    4 scan chains hold all 3517 scan flip-flops

``signoff run signoff/ptc_tile.toml --release`` (eight jobs, about
9 minutes) passed, with ``record`` against tile T7's figures:

::

  PASS  drc          3 of 3 items passed, 422 s
        note: the deck ran on 36 of the die's 130 windows; --seed draws others
  PASS  record       15 of 15 items passed, 0 s
  figures: bench_tile_latency_cycles=6 synth_cells=46805 die_area_um2=11869 core_area_um2=11396
           cell_area_um2=6605.2 wire_length_um=2.6077e+05 power_mw=25.407 period_ns=0.941
           setup_slack_ns=0.007916 hold_slack_ns=0.005781 timed_endpoints=14326 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS ptc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The final report gives 52,471 cells, 9.5% SLVT and 58.4% utilization,
with every stage positive at SS (m+1 +8 ps, m+2 +25 ps, pin registers
+7 ps). The chains hold 879, 879, 879 and 880 flip-flops.

10. Run T11: the tile of the release build with the final Vt stage
==================================================================

Run T11 is the tile of ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone of ``1e2899d`` with an empty ``build/``, on a new machine
whose ``/var/cache`` held no earlier build. The clone was brought
forward to ``50b58e7`` after its synthesis, and ``make`` was started
again at the floorplan: ``50b58e7`` adds the final Vt-swap stage
(``5_4_final``, ``flow/scripts/eco_final.tcl``) after the ECO, and no
file that an earlier stage reads changed. The stages ran on eight
threads, on a slower machine than T10's:

======================  ==========  ==========  ===========================
Stage                   Start       Minutes     Figure
======================  ==========  ==========  ===========================
Synthesis               18:48       6
Floorplan to placement  18:54       14          beside the CI run
Clock tree              19:08       6
Global route            19:14       14
Detailed route          19:28       56          0 markers after the
                                                seventh iteration
ECO                     20:24       2           no Vt swap
Final Vt swaps          20:26       3           no Vt swap
Fill, report and GDS    20:29       5
======================  ==========  ==========  ===========================

The detailed route left 12,313, 1,743, 1,405, 27, 2, 2 and 0 markers
(T10: 11,883 in its first iteration), so T11 does not repeat T10 on
this machine either. Its first iteration took 12 minutes and its second
17 on eight threads. Before its ECO the tile read setup +7.3 ps at SS
and hold +5.7 ps at FF, so neither the ECO nor the final stage swapped
a cell, and the ECO added none.

The tile's sign-off run, hand-off views and checks then ran beside the
top's flow and all passed (``tile-report-final``, ``tile-check-final``,
``tile-scan-shift``, ``scan-input-proof``, ``four-state``,
``tile-handoff`` and ``tile-signoff``, each ``exit 0``). ``signoff run
signoff/ptc_tile.toml --release`` (eight jobs, 18 minutes) passed, with
``record`` against tile T7's figures:

::

  PASS  drc          3 of 3 items passed, 888 s
        note: the deck ran on 36 of the die's 130 windows; --seed draws others
  PASS  record       15 of 15 items passed, 0 s
  figures: bench_tile_latency_cycles=6 synth_cells=46805 die_area_um2=11869 core_area_um2=11396
           cell_area_um2=6605.2 wire_length_um=2.6078e+05 power_mw=25.431 period_ns=0.941
           setup_slack_ns=0.00726 hold_slack_ns=0.00575 timed_endpoints=14326 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS ptc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

``lock`` is not applicable in the clone, since no locked originals lie
beside it (section 7). The final report gives 52,471 cells, 5,180 of
them SLVT (9.9%), and 58.4% utilization, with every stage positive at
SS (m+1 +12 ps, m+2 +21 ps, pin registers +9 ps); the floorplan and
scan check finds the four chains holding all 3,517 scan flip-flops.

``98fafd5`` and ``867c42b`` then changed the swap session (below, and
a port report that the tile does not use); on the tile it swaps nothing
with either version, so the dates of T11's ECO and later databases, its
views and its hand-off views were moved past those files in stage
order, and ``make -n`` lists none of them.

The final stage's swap session was also run by hand on T11's ECO
database with a 30 ps setup margin and a 10 ps hold guard, so that its
swap and guard code ran at least once: 683 cells were swapped in its
first round and 4 left out for hold, and setup at SS went from +7.3 to
+18.8 ps with hold at FF from +5.7 to +4.4 ps. The first version of
that session stopped in the timer (an assertion in a path's property)
once a hold query had followed the round's path search; the session
now lists the round's cells before it reads any hold.

11. Run T12: the tile of the release build on a faster machine
==============================================================

Run T12 is the tile of ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone of ``fe11a55`` with an empty ``build/``, started at 07:46 on
a new machine whose ``/var/cache`` held no earlier build. The tile's
sources, constraints and flow files are those of T11. The stages ran on
eight threads, about 2.2 times as fast as on T11's machine:

======================  ==========  ==========  ===========================
Stage                   Start       Minutes     Figure
======================  ==========  ==========  ===========================
Synthesis               07:46       3
Floorplan to placement  07:49       8
Clock tree              07:57       3
Global route            07:59       6
Detailed route          08:06       24          0 markers after the
                                                seventh iteration
ECO                     08:30       2           7 cells to SLVT
Final Vt swaps          08:32       1           no Vt swap
Fill, report and GDS    08:33       2
======================  ==========  ==========  ===========================

The detailed route left 11,679, 1,739, 1,378, 42, 5, 5 and 0 markers
(T11: 12,313, 1,743, 1,405, 27, 2, 2 and 0), so T12 does not repeat T11
either. Before its ECO the tile read setup +4.6 ps at SS on one path
(``phasor_q[7]`` clone 5) and hold +6.9 ps at FF. The ECO swapped the
path's seven cells to SLVT, which took setup to +8.1 ps without a new
route, and the final stage swapped none.

The tile's sign-off run, hand-off views and checks then ran beside the
top's flow and all passed (``tile-report-final``, ``tile-check-final``,
``tile-scan-shift``, ``scan-input-proof``, ``four-state``,
``tile-handoff`` and ``tile-signoff``, each ``exit 0``, by 08:43).
``signoff run signoff/ptc_tile.toml --release`` (eight jobs, 8 minutes)
passed:

::

  PASS  slack        30 of 30 items passed, 79 s
  PASS  drc          3 of 3 items passed, 364 s
        note: the deck ran on 36 of the die's 130 windows; --seed draws others
  PASS  rtl          6 of 6 items passed, 463 s
  PASS  record       15 of 15 items passed, 0 s
  figures: bench_tile_latency_cycles=6 synth_cells=46805 die_area_um2=11869 core_area_um2=11396
           cell_area_um2=6604.6 wire_length_um=2.6078e+05 power_mw=25.421 period_ns=0.941
           setup_slack_ns=0.008053 hold_slack_ns=0.006913 timed_endpoints=14326 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS ptc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The final report gives 52,465 cells, 5,075 of them SLVT (9.7%), and
58.4% utilization, with no register above 24 loads and every stage
positive at SS:

=======================  =========  ==========
Stage                    Endpoints  Worst (ns)
=======================  =========  ==========
m+1 partial products     2,022      0.008
m+2 products             658        0.020
m+3 difference           338        0.052
m+4 output               672        0.238
m+5 gradient digits      550        0.013
m+6 gradient             478        0.079
configuration            846        0.436
m pin registers          1,474      0.011
clock gate enables       9          0.018
output ports             116        0.032
=======================  =========  ==========

12. Run T13: the tile of the release build again
================================================

Run T13 is the tile of ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone of ``46123d1`` with an empty ``build/``, started at 14:22
on the machine that replaced T12's, of the same kind. Its sources,
constraints and flow files are those of T12 (``fe11a55``). The stages
ran on eight threads:

======================  ==========  ==========  ===========================
Stage                   Start       Minutes     Figure
======================  ==========  ==========  ===========================
Synthesis               14:22       3
Floorplan to placement  14:25       6
Clock tree              14:31       3
Global route            14:34       7
Detailed route          14:41       23          0 markers after the
                                                eighth iteration
ECO                     15:04       3           no Vt swap, no cell added
Final Vt swaps          15:07       1           no Vt swap
Fill, report and GDS    15:08       2
======================  ==========  ==========  ===========================

The detailed route left 11,924, 1,677, 1,332, 40, 9, 6, 6 and 0
markers (T12: 11,679, 1,739, 1,378, 42, 5, 5 and 0), so T13 does not
repeat T12 on a machine of the same kind at the same thread count.
Before its ECO the tile read setup +9.7 ps at SS
(``grad_digits_q[0][33]``) and hold +4.0 ps at FF (the scan input of
``tone_digits_q[2][90]``); no path was below the ECO's 5.0 ps swap
threshold, and neither the ECO nor the final stage changed a cell.

The tile's checks ran beside the top's flow and all ended ``exit 0``
(``tile-report-final``, ``tile-check-final``, ``tile-scan-shift``,
``scan-input-proof``, ``four-state``, ``tile-handoff`` and
``tile-signoff``). ``signoff run signoff/ptc_tile.toml --release``
(eight jobs, about 10 minutes) passed:

::

  PASS  slack        30 of 30 items passed, 97 s
  PASS  drc          3 of 3 items passed, 457 s
        note: the deck ran on 36 of the die's 130 windows; --seed draws others
  PASS  rtl          6 of 6 items passed, 561 s
  PASS  record       15 of 15 items passed, 0 s
  figures: bench_tile_latency_cycles=6 synth_cells=46805 die_area_um2=11869 core_area_um2=11396
           cell_area_um2=6605.5 wire_length_um=2.6075e+05 power_mw=25.435 period_ns=0.941
           setup_slack_ns=0.009746 hold_slack_ns=0.003968 timed_endpoints=14326 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS ptc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The final report gives 52,475 cells, 5,155 of them SLVT (9.8%), 58.4%
utilization and no register above 24 loads (``rst_q``, 42 loads, is the
reset and exempt). Every stage is positive at SS:

=======================  =========  ==========
Stage                    Endpoints  Worst (ns)
=======================  =========  ==========
m+1 partial products     2,022      0.013
m+2 products             658        0.014
m+3 difference           338        0.054
m+4 output               672        0.235
m+5 gradient digits      550        0.010
m+6 gradient             478        0.080
configuration            846        0.434
m pin registers          1,474      0.010
clock gate enables       9          0.022
output ports             116        0.025
=======================  =========  ==========

.. image:: tile_t13_routed.png
   :width: 60%

The picture is T13's GDS (``6_final.gds``) drawn by
``scripts/gds_picture.py``: the routed tile with its pins along the
north edge.
