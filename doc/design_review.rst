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

DR-2    high     A 40 um spine gives about 686 tracks  The spine is sized from the signal    Per-cut count table from the RTL  passed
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

DR-5    high     From a random start, with D = 127     Valid travels with the data. Tiles    Testbench run with ``din_valid``  passed
                 and ``din_valid`` high right after    send zero data when not valid, the    gaps and D = 127 right after
                 reset, power-up and pre-reset         LMS and the loop integral take only   reset. Gate simulation from
                 contents reached the weight and the   valid terms, history from an invalid  random starts. Four-state run.
                 integral. A ``din_valid`` gap added   vector is zero, and ``rst_n`` clears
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

DR-9    medium   With ``scan_en`` at 1 in the flow's   The flow's constraints leave          Sign-off shift-mode hold at FF.   passed
                 constraints, OpenSTA passes no edge   ``scan_en`` free, and only
                 through an ICG, so the hold of gated  sign-off's shift mode sets it to 1
                 registers in shift mode was never     (Integration 7).
                 repaired.

DR-10   medium   32 tile chains fill 16 top chains of  The top has 17 chains, and chain 16   Chain count in the floorplan and  passed
                 two and leave no port pair for the    holds the ``aclk`` flip-flops alone   scan check. Shift simulation.
                 ``aclk`` flip-flops.                  (Interface 1, Floorplan 9).

DR-11   medium   A tile sized at 58% of its            The outline is sized at 58% from the  Utilization derivation            passed
                 synthesized area reaches 64 to 74%    area after scan, clock tree and       (Floorplan 2). Utilization check
                 after the scan swap and repair.       repair, estimated at 4,900 um2 until  on the final tile.
                                                       the first routed tile gives it
                                                       (Floorplan 2).

DR-12   medium   The 810 ps of logic per cycle left    Stages are designed for about 585 ps  Per-stage setup slack table at    passed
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

DR-17   medium   In sign-off's shift mode ``scan_en``  A project timing check times shift    ``scripts/shift_timing.tcl`` on   passed
                 is 1, OpenSTA passes no edge          on the final parasitics at SS and FF  the final netlist and SPEF of
                 through an ICG, and the scan inputs   with ``scan_en`` free and both        each level.
                 of gated registers go untimed.        clocks at 5.0 ns, and fails on any
                                                       scan input without a clocked setup
                                                       or hold check (Integration 7).
======  =======  ====================================  ====================================  ================================  =======

2. State of the covers
======================

The table below gives the runs made for each finding and their result.
Sign-off runs the top testbench's twelve tests on the RTL and, from
random starts, on the synthesized and final netlists. Its run on the top
of run P12g, with tile T7, at ``4ab78aa`` ended ``SIGNOFF PASS ptc`` (29
passed), and the tile's own run on T7 at the same commit ended
``SIGNOFF PASS ptc_tile`` (28 passed). A run with ``--release`` on P12g
at ``6287107`` ended ``SIGNOFF PASS ptc`` (30 passed). Every test named
below therefore passed at ``4ab78aa`` on the RTL and on P12g's final
netlist, bit-exact against the model. P12g is built from the RTL
before commit ``6c8a970``. The release build, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of ``46123d1`` (RTL with
that commit's mends), ended ``SIGNOFF PASS ptc_tile`` on tile T13 (27
passed) and ``SIGNOFF PASS ptc`` on top P18 (29 passed), so every test
named below passed again on that RTL and on P18's final netlist. The
covers below that cite P12g's or T7's layout figures were not measured
again on P18 unless they say so.

======  ================================================================
ID      Runs and results
======  ================================================================
DR-1    ``make top-check-final`` on P12g passes. The check fails a
        keep-out that is off the die's northeast corner, smaller than a
        tenth of the die, open to routing below M7 or holding any cell
        or block shape. It does not judge the south edge on the spine's
        north edge, so the cover stays partly met. P12g
        keeps P12's global route, which has no overflow on any layer (M2
        23.7%, M3 11.8% and M4 13.2% used), so the spine's east end has
        none either (*Top level clock tree and routing*, section 12.2).
DR-2    The per-cut table is counted at ``NTAPS`` = 3 from the interface
        port tables and the top RTL, with 1,155 signals at the busiest
        cut (2|3), and the spine is sized at 68.04 um from it (Floorplan
        3.2, 3.3). P12g is built on that spine (die 654.480 by 327.240
        um), and its global route, which is P12's, has no overflow on
        any layer.
DR-3    ``model/loop_gains.py`` at ``3b94271`` gives a residual jitter
        line of 0.102 of the injected one at a 1 GHz tone and 0.073 at
        +100 ppm, both passing. At a 40 MHz tone it gives 0.542 and
        0.483, two misses caused by the 10-bit phase table, and the
        script ends ``LOOP GAINS FAIL`` (Specification 6.2). Its run at
        ``41d5fbb`` repeats both misses. The testbench run
        ``test=jitter`` (50 MHz tone with 0.25 sample of sinusoidal
        jitter at 4 MHz) passes.
DR-4    ``model/loop_gains.py`` at ``3b94271`` gives a tone rejection of
        -43.9, -52.8, -39.2, -42.1 and -39.4 dB at 10, 30, 40, 50 and
        150 MHz and largest pole radii of 0.9968 (tracker) and 0.9910
        (LMS), all passing (Specification 6.2). The testbench run
        ``test=tones`` settles the weight at 20, 30, 50 and 120 MHz and
        passes.
DR-5    The testbench run ``test=gaps`` (D = 127, ``rst_n`` in traffic,
        ``din_valid`` gaps from the first cycle after it) passes from a
        random start on the RTL and from random starts on P12g's final
        netlist. The four-state reset simulation
        (``scripts/four_state.sh``) passed in the CI run on a clean
        clone of ``a9bf5b4``, which passed all 11 checks.
DR-6    The testbench runs ``test=reset_core`` (``rst_n`` alone at its
        minimum length in each cycle of a commit) and
        ``test=reset_both`` (``s_axi_aresetn`` alone, then both resets
        together) pass. Both check the readback and the outputs, with an
        access made in the first cycle after each reset.
DR-7    The same two runs use the minimum lengths. The reset registers'
        stage last read +0.355 ns at placement, in run P2 (*Top level
        first placement (P1)*, section 4). On P12g,
        ``make top-report-final`` finds every stage positive at SS, and
        sign-off meets setup and hold at every corner in both modes
        (worst setup +0.4 ps at SS, worst hold +0.9 ps at FF).
DR-8    The testbench run ``test=retune`` (30 MHz to 50 MHz by shadow
        writes and one commit, in traffic) passes.
DR-9    Sign-off on P12g at ``4ab78aa`` meets hold in shift mode at FF,
        with the top's worst at +0.001 ns (*Flat timing across the
        hierarchy*, section
        "Run P12g, with the top's reference registers"). Tile T7's
        sign-off meets hold by +0.0053 ns in both modes. Sign-off's
        shift mode holds ``scan_en`` at 1, and the registers behind
        clock gates are timed with ``scan_en`` free by the check of
        DR-17 and by the shift sessions of ``make flat-timing``. Flat
        timing on P12g with T7 passes all four sessions (``48797c8``),
        with a flat hold of +0.001 ns at FF in shift mode.
DR-10   The floorplan and scan check of tile T7 reads
        ``4 scan chains hold all 3517 scan flip-flops``. On P12g,
        ``make top-check-final``, which requires 17 complete chains,
        passes, and ``make top-scan-shift`` passes all 17 chains (2,237
        shift cycles), chain 16 with the ``aclk`` flip-flops among them.
        Chains 0 to 15 run through the tiles' chains (Floorplan 9).
DR-11   Floorplan 2.3 derives the widened tile core (89.424 um wide) at
        58.12% of run T6's cell area with tap cells. The floorplan check
        on the final database of run T7 reads
        ``utilization 58.4 % on the final layout, target 58 %`` and
        passes.
DR-12   Every stage is positive at SS at both levels. Tile T7's worst is
        m+1 at +0.008 ns in its per-stage table and +7.8 ps under
        ``scripts/ocv_stages.tcl`` (Specification 8.2). On P12g's
        sign-off extraction the tracker's v+2 tables hold by +8.5 ps,
        v+7 by +5.0 ps, v+8 by +11.0 ps and the LMS update by +0.4 ps
        (Specification 8.3), and ``make top-report-final`` finds every
        stage positive.
DR-13   The testbench run ``test=review`` (commit alignment at D = 63,
        step 2 pi/16 to 2 pi/8, a ``ROT`` and a ``CTRL`` write right
        after the commit) passes. Before the change of ``070c695`` it
        failed with 182 errors. The model's self-check
        "apply in traffic" passed in the CI run on ``a9bf5b4``. The
        gradient constants and the LMS and tracker fields are checked by
        the model, not at the ports, since tracking is off in the run
        and LMS is off at the switch.
DR-14   The testbench run ``test=review`` (resend after ``rst_n`` alone,
        then the rest of the new set and a commit, with full readback)
        passes. Before the change of ``070c695`` it failed with 277
        errors. Only rotation entries are pending in that run.
DR-15   The testbench run ``test=gaps`` checks the model's NCO phase
        every cycle and every window's phasor against it, and the
        outputs bit-exact, and it passes. A copy of the RTL whose NCO
        advanced only on valid taps failed it with 176 errors.
DR-16   The testbench run ``test=review`` measures the coefficient path
        at 16 cycles (``FIGURE coef_path_cycles 16``, recorded by
        sign-off at ``4ab78aa`` as ``bench_coef_path_cycles``) and
        checks that a 0.3-sample timing step from vector 40 changes no
        earlier output and is corrected on vector 40 itself. It passes.
        A copy of the RTL without the new register failed both checks.
DR-17   ``make shift-timing`` on the sign-off netlists and extractions
        of P12g and T7 passes both levels at SS and FF, with a top SI
        hold of +10.9 ps at SS and +3.6 ps at FF (*Top level clock tree
        and routing*, section 12.8). The same check at ``d2d51bd``
        finds every one of T7's 3,517 scan inputs with a clocked setup
        and hold check, with hold +16.7 ps at SS and +5.3 ps at FF
        (*Tile clock tree and routing*, section 6.6).
        The shift sessions of ``make flat-timing`` on P12g with T7
        (``48797c8``) also time shift with ``scan_en`` free, and pass.
======  ================================================================
