.. ======================================================================
.. design_review.rst : Anticline-PTC design review record
.. ======================================================================

==============================
Anticline-PTC design review
==============================

1. Review of the architecture plan
==================================

The architecture plan was reviewed against the requirements before any
design work. The review worked concrete cases through the plan (area and
pin counts against the floorplan, timing budgets across boundaries and
corners, the clock, reset and power plans, and the design's own hazards)
and kept only faults that it could show with a failing case. Every
finding has been fixed in the documents of the specification set, and
later work that changes the architecture is reviewed the same way.

The findings are listed below with the failing case, the severity, the
fix as adopted and the test or run that covers it. References name the
section of the block specification (Specification), of *Anticline-PTC
interface* (Interface), of *Anticline-PTC floorplan and clocking*
(Floorplan) and of *Anticline-PTC integration notes* (Integration). A
cover stays planned until its run has passed, and is partly met where
some of its runs have passed and others are open or missed.

======  =======  ====================================  ====================================  ================================  =======
ID      Sev.     Failing case                          Fix                                   Test or run                       Status
======  =======  ====================================  ====================================  ================================  =======
DR-1    high     With the keep-out as a 0.2 W by       The keep-out is the northeast corner  Floorplan check of the            partly
                 0.5 H corner, only 19.5 um of a       rectangle with its south edge on the  keep-out's area and edges. Top
                 40 um spine opened into the east      spine's north edge, 152.118 um wide   global route with no overflow at
                 block, about 335 tracks for more      (WH/(10h)), so the whole spine opens  the spine's east end.
                 than 725 signals.                     into the east block (Floorplan 4).

DR-2    high     A 40 um spine gives about 686 tracks  The spine is sized from the signal    Per-cut count table from the RTL  partly
                 at half use against about 850         count at each cut between tile        ports (Floorplan 3). Top global
                 signals at the busiest cut, and the   columns at 17 tracks per um,          route.
                 outline sum was 1 um off.             69.12 um for 1,172 signals
                                                       (Floorplan 3).

DR-3    high     The fractional delay was the          ``tau`` is the loop's phase error     Model cases with sinusoidal       partly
                 difference of two oscillators, a      ``pd`` scaled by ``TAU_GAIN``         jitter and with a frequency
                 band-pass copy of the loop error. Of  (Specification 2.6).                  offset (model/loop_gains.py).
                 10 MHz jitter 116% remained, and a                                          Testbench run with jitter,
                 tone 100 ppm off left a standing                                            bit-exact.
                 0.82 samples.

DR-4    high     A gradient sum returns about 10       ``S`` is rotated by the conjugate of  Model and testbench runs at       passed
                 cycles after its phasor. Rotating it  the phasor that regenerated its       several tone frequencies,
                 by the current phasor turns each      vector, with L = 10. All eight        including 30 and 50 MHz, with
                 update by 102 degrees at 30 MHz and   gradients enter on one edge, and the  the weight converging.
                 169 degrees at 50 MHz, and the        tone phase is carried with the
                 weight diverges.                      delayed samples (Specification 2.7,
                                                       3.1).

DR-5    high     From a random start, with D = 127     Valid travels with the data. Tiles    Testbench run with ``din_valid``  partly
                 and ``din_valid`` high right after    send zero data when not valid, the    gaps and D = 127 right after
                 reset, power-up and pre-reset         LMS and the loop integral take only   reset. Gate simulation from
                 contents reached the weight and the   valid terms, history from an invalid  random starts. Four-state run
                 integral. A ``din_valid`` gap added   vector is zero, and ``rst_n`` clears  later.
                 a held gradient every cycle.          the valid line (Specification 2.3,
                                                       2.5 to 2.7, 4).

DR-6    high     Either reset alone left the register  After either reset the register file  Testbench runs of each reset      passed
                 file and the tiles' configuration     resends entries 0 to 32 and the       alone in mid-traffic with
                 copies apart, so readback differed    apply strobe with its ready signals   readback. An access in the first
                 from what ran, and a table write      low, and the first access edge is     cycle after each reset.
                 during ``rst_n`` was lost.            stated (Interface 5.1 to 5.3).

DR-7    high     With 0.470 ns of input delay on       Both resets are registered at the     Minimum-length reset runs.        passed
                 ``rst_n`` and a 0.60 ns tile input    top and reach the tiles through a     Reset-path timing at placement.
                 budget, 0.102 ns remained for a 215   spine register. The minimum lengths
                 to 255 um tree that needs 155 to      of 4 ``clk`` and 2 ``aclk`` cycles
                 180 ps.                               include those stages (Interface 5.1,
                                                       5.4).

DR-8    medium   A retune takes a frequency write and  Writes land in shadow copies, and     Testbench retune run, bit-exact.  passed
                 32 rotation writes over at least      one ``COMMIT`` applies every field
                 66 ``clk`` cycles, during which the   in the top and in all tiles, each
                 oscillator and the tiles run a mix    stage with its vector (DR-13,
                 of old and new constants.             Specification 5.1).

DR-9    medium   With ``scan_en`` at 1 in the flow's   The flow's constraints leave          Sign-off shift-mode hold at FF.   planned
                 constraints, OpenSTA passes no edge   ``scan_en`` free, and only
                 through an ICG, so the hold of gated  sign-off's shift mode sets it to 1
                 registers in shift mode was never     (Integration 7).
                 repaired.

DR-10   medium   32 tile chains fill 16 top chains of  The top has 17 chains, and chain 16   Chain count in the floorplan and  partly
                 two and leave no port pair for the    holds the ``aclk`` flip-flops alone   scan check. Shift simulation
                 ``aclk`` flip-flops.                  (Interface 1, Floorplan 9).           later.

DR-11   medium   A tile sized at 58% of its            The outline is sized at 58% from the  Utilization derivation            partly
                 synthesized area reaches 64 to 74%    area after scan, clock tree and       (Floorplan 2). Utilization check
                 after the scan swap and repair.       repair, estimated at 4,900 um2 until  on the final tile.
                                                       the first routed tile gives it
                                                       (Floorplan 2).

DR-12   medium   The 810 ps of logic per cycle left    Stages are designed for about 585 ps  Per-stage setup slack table at    partly
                 out the scan flip-flop's              of logic at synthesis, and the        SS.
                 clock-to-output and setup and the     schedules of Specification 3
                 clock-tree OCV, which leave about     (tracker loop 7 cycles, tile
                 745 ps.                               6 cycles) are set at that depth.

DR-13   high     With D = 63 and a commit that         The apply travels with the samples.   Testbench run ``test=review``     passed
                 changes the tone step from 2 pi/16    Vector ``n`` is the first whose NCO   (commit alignment). Model
                 to 2 pi/8, every stage switched on    update uses the new ``STEP``, and     self-check of every stage's
                 one edge, so the 66 vectors still in  each stage's copy of a field loads    switch at vector ``n``.
                 the delay buffer, tracked with the    where that stage meets ``n``. A
                 old step, were rotated and adapted    marker in the delay buffer's line
                 with the new constants.               carries the tiles' apply. The
                                                       ``COMMIT`` response waits for it
                                                       (Specification 3.3, 5.1).

DR-14   high     After ``rst_n`` alone the resend      The register file keeps a committed   Testbench run ``test=review``     passed
                 sent and applied the latest written   set beside the shadow set. The        (resend after the core reset).
                 entries, so rotation writes not yet   resend sends and applies the
                 committed ran, half of a new set      committed set, then sends the
                 beside half of the old one.           pending set without an apply
                                                       (Specification 5.3, Interface 5.3).

DR-15   medium   A plan that holds every accumulator   Already in the specification: the     Testbench run ``test=gaps``       passed
                 on invalid cycles stops the NCO in a  NCO phase advances every clock by     (NCO in gaps), and the model's
                 ``din_valid`` gap, and one lost       ``32 STEP + U``, and only ``I`` and   check of the phase every cycle.
                 cycle at 2 pi/64 a sample leaves a    ``w`` hold (Specification 2.6).
                 phase error of pi.

DR-16   high     The coefficients of vector v reached  One more coefficient register: the    Testbench run ``test=review``     passed
                 the tiles at v+15 and its window at   coefficients of vector v reach the    (coefficient alignment, path of
                 v+D+3, so only D = 12, which is       tiles at v+16, matched at D = 13,     16 cycles, a timing step
                 even and refused, matched them.       the reset value (Specification 3.1).  corrected on its own vector).

DR-17   medium   In sign-off's shift mode ``scan_en``  A project timing check times shift    ``scripts/shift_timing.tcl`` on   partly
                 is 1, OpenSTA passes no edge          on the final parasitics at SS and FF  the final netlist and SPEF of
                 through an ICG, and the scan inputs   with ``scan_en`` free and both        each level.
                 of gated registers go untimed.        clocks at 5.0 ns, and fails on any
                                                       scan input without a clocked setup
                                                       or hold check (Integration 7).
======  =======  ====================================  ====================================  ================================  =======

2. State of the covers
======================

The table below gives, for each finding that is not simply planned, the
runs made so far and their result.

======  ================================================================
ID      Runs and results
======  ================================================================
DR-1    The top's global route after placement found no overflow marker
        at the spine's east end or anywhere on the die (run P1). The
        floorplan check of the keep-out is to be added to the top's check.
DR-2    The same global route (run P1) and the top's global routes of
        run P4, with no overflow on any layer. The floorplan document now
        counts the cuts at ``NTAPS = 3`` from the RTL (busiest 1,155
        signals) and sizes the frozen spine at 68.04 um, which no route
        has tried yet.
DR-3    ``model/loop_gains.py`` at ``3b94271``: at a 1 GHz tone the
        residual jitter line is 0.102 of the injected one (0.073 at
        +100 ppm). At a 40 MHz tone it is 0.542 and 0.483: two misses,
        caused by the 10-bit table (Specification 6.2). The testbench
        run ``test=jitter`` passes bit-exact.
DR-4    ``model/loop_gains.py`` rejects the tone by 39.2 to 52.8 dB at 10,
        30, 40, 50 and 150 MHz. The testbench run ``test=tones`` converges
        the weight at 20, 30, 50 and 120 MHz, bit-exact.
DR-5    The testbench run ``test=gaps`` (D = 127, gaps from the first
        cycle after ``rst_n``, random start) passes bit-exact. Gate
        simulation and the four-state run are not run yet.
DR-6    The testbench runs ``test=reset_core`` and ``test=reset_both``
        (which holds the AXI reset alone as well as both together) pass
        with readback and output checked, and an access issued in the
        first cycle after each reset.
DR-7    The same reset runs use the minimum lengths. The reset registers'
        paths have +0.317 ns of setup slack at placement (run P1).
DR-8    The testbench run ``test=retune`` passes bit-exact.
DR-10   The tile's floorplan and scan check counts four complete chains
        (run T3). The top's 17 chains are counted in run P1.
DR-11   The tile is placed at 53.1% from 5,502.4 um2 of synthesized area
        grown by 1.25 (run T3). The utilization check on the final tile
        follows the first routed tile.
DR-12   The per-stage tables at SS are kept for the tile (run T3, two
        stages at -0.006 and -0.009 ns) and the tracker (run P1).
DR-13   The testbench run ``test=review`` (commit alignment, D = 63,
        step 2 pi/16 to 2 pi/8, a ``ROT`` and a ``CTRL`` write right
        after the commit) passes bit-exact. Before the change it failed
        with 182 output errors. The model's self-check "apply in traffic"
        passes and fails when the gradient copy loads one edge early.
        The gradient constants and the LMS and tracker fields are checked
        by the model, not at the ports (LMS and tracking are off in the
        run).
DR-14   The testbench run ``test=review`` (resend after ``rst_n`` alone,
        then the rest of the new set and a commit, with full readback)
        passes. Before the change it failed with 277 errors. Only rotation
        entries are pending in that run.
DR-15   The testbench run ``test=gaps`` checks the model's NCO phase
        every cycle and every window's phasor against it, and the outputs
        bit-exact. A copy of the RTL whose NCO advanced only on valid taps
        failed it with 176 errors.
DR-16   The testbench run ``test=review`` measures the coefficient path
        at 16 cycles (``FIGURE coef_path_cycles 16``) and checks that a
        0.3-sample timing step from vector 40 changes no earlier output
        and is corrected on vector 40 itself. A copy of the RTL without
        the new register failed both checks.
DR-17   ``scripts/shift_timing.tcl`` on the routed tile's sign-off
        netlist and SPEF (run T5) found every one of the 3,489 scan
        inputs with a clocked setup and hold check, and passed at SS
        (hold +14.7 ps) and FF (hold +5.7 ps). With ``scan_en`` held at 1
        only 32 of the tile's scan inputs had a check. On tile run T6 all
        3,517 passed (SS +16.7 ps, FF +4.6 ps). On the top of run P4 the
        check failed: 38 scan inputs had no clocked path, because the
        tree builder had left one clock gate's clock pin open, and 9
        missed hold at FF by up to 8.9 ps.
======  ================================================================
