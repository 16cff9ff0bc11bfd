.. ======================================================================
.. runs.rst : table of implementation runs
.. ======================================================================

=========================
Anticline-PTC run table
=========================

1. Runs
=======

The table below lists every implementation run that decided something.
Slack is setup at the slow corner (SS, 0.63 V, 100 C) with 5% derates and
28 ps uncertainty; hold is at the fast corner (FF). Up to detailed
placement the clocks are ideal, after it they are propagated, and routed
runs are timed on extracted parasitics. The DRC column gives the
violations of the detailed router and the failing rules of sign-off's
deck.

=====  ========  =====  ======================  ========  ========  ========  ========  =================  ============
Run    Commit    Level  Stage reached           WNS (ns)  TNS (ns)  Hold      Overflow  DRC                Cell area
=====  ========  =====  ======================  ========  ========  ========  ========  =================  ============
T1     0061235   tile   detailed placement      -0.132    -35.858   not run   not run   not run            NTAPS 4
T2     0061235   tile   detailed placement      -0.007    -0.056    not run   not run   not run            NTAPS 4
T3     0061235   tile   detailed placement      -0.0085   -0.032    not run   not run   not run            6,266.8 um2
P1     a0d42af   top    global route            -0.480    -31.8     -0.017    0         not run            45,407 cells
P2     6a31de3   top    detailed placement      -0.037    see rec.  not run   not run   not run            46,439 cells
T4     ad50f81   tile   GDS, partial sign-off   +0.0006   0         +0.0032   0         0 router, 5 rules  6,509.9 um2
T5     070c695   tile   GDS, sign-off           +0.0053   0         +0.0022   0         0 router, 0 rules  6,368.8 um2
P3     070c695   top    clock tree              -0.159    -1.864    +0.005    not run   not run            50,536 cells
P4     ca02881   top    GDS, sign-off           -0.065    -2.769    -0.016    0         3 router, 2 rules  60,581 cells
T6     b7adeaa   tile   GDS, SIGNOFF PASS       +0.0016   0         +0.0046   0         0 router, 0 rules  6,573.9 um2
P5     b7adeaa   top    global route            -0.080    -2.971    see rec.  0         not run            61,508 cells
P6     544534e   top    global route, stopped   -0.052    -0.133    +0.005    0         not run            see rec.
T7     aa0c54e   tile   GDS, SIGNOFF PASS       +0.0078   0         +0.0053   0         0 router, 0 rules  6,605.4 um2
P7     87edda1   top    clock tree              -0.060    -0.174    +0.005    see rec.  not run            see rec.
P8     346c29e   top    global route            -0.170    -26.364   -0.002    0         not run            see rec.
P9     107ede3   top    detailed route          -0.272    -5.720    -0.007    0         27 router          see rec.
P10    2b8b4fa   top    global route            -0.243    -4.861    -0.089    0         not run            see rec.
P11    76759d6   top    GDS, sign-off           +0.0005   0         -0.020    0         183 router         see rec.
P12    8c3d47f   top    GDS, sign-off           -0.027    -0.111    -0.003    0         10 router          see rec.
P12f   b64b9f7   top    ECO, route stopped      +0.0011   0         see rec.  not run   see rec.           see rec.
P12g   a487369   top    GDS, sign-off           +0.0004   0         +0.0009   0         0 router           see rec.
T8     5be90dd   tile   GDS, SIGNOFF PASS       +0.0093   0         +0.0059   0         0 router, 0 rules  6,604.8 um2
P13    5be90dd   top    detailed route stopped  -0.040    -0.563    +0.0082   0         see rec.           see rec.
T9     89b77bf   tile   GDS, SIGNOFF PASS       +0.0058   0         +0.0071   0         0 router, 0 rules  6,605.2 um2
P14    89b77bf   top    detailed route stopped  -0.049    -0.497    +0.0114   0         not run            see rec.
T10    e0a7936   tile   GDS, SIGNOFF PASS       +0.0079   0         +0.0058   0         0 router, 0 rules  6,605.2 um2
P15    ebe75ea   top    GDS, SIGNOFF FAIL       -0.067    -1.797    -0.034    0         8 router, 0 rules  65,236 cells
P15b   44ab81a   top    ECO, lost               not run   not run   not run   not run   not run            see rec.
T11    50b58e7   tile   GDS, SIGNOFF PASS       +0.0073   0         +0.0058   0         0 router, 0 rules  6,605.2 um2
P16    567baab   top    GDS, SIGNOFF FAIL       +0.0047   0         -0.0035   0         0 router, 0 rules  see rec.
P16b   077ee8b   top    GDS, sign-off lost      +0.0047   0         +0.0007   0         0 router           see rec.
T12    fe11a55   tile   GDS, SIGNOFF PASS       +0.0081   0         +0.0069   0         0 router, 0 rules  6,604.6 um2
P17    fe11a55   top    global route, lost      not run   not run   not run   not run   not run            see rec.
T13    46123d1   tile   GDS, SIGNOFF PASS       +0.0097   0         +0.0040   0         0 router, 0 rules  6,605.5 um2
P18    46123d1   top    GDS, SIGNOFF PASS       +0.0012   0         +0.0012   0         0 router, 0 rules  65,324 cells
=====  ========  =====  ======================  ========  ========  ========  ========  =================  ============

2. Records
==========

*Tile trial placement* records runs T1 to T3, and *Top level first
placement (P1)* the top's first placement and global route and run P2
after the RTL fixes that P1 called for. *Tile clock tree and routing*
records the routed tiles from T4 on and their sign-off runs, *Top level
clock tree and routing* the tops from P3 on, and *Flat timing across the
hierarchy* compares flat timing across the hierarchy with the levels'
own runs. ``signoff.csv`` holds the figures that sign-off recorded last
(tile T7, top P12g), which its check ``record`` compares later runs
with.

Run P4's slack and hold are sign-off's (func, SS and FF); its DRC column
gives the detailed router's count, and sign-off's own deck is in the
record. Run P5's slack and TNS are the global-route report's, with placement
estimates of the wires. Run P6's are the clock tree stage's, since its
global route stage stopped, and so are run P7's (placement parasitics,
propagated clocks). Run T7's are the flow's after the ECO, which its
sign-off run matched. T7 is the tile widened on the frozen die, P7 the top with its
output registers at the east edge and the designed clock trunk, and P8,
the top with its clock gates cloned by location and one tree from the
spine, and P9, with the chains' ends at their ports and regional copies
of the reset registers. Run P8's slack, TNS and hold are the global
route stage's after its repair, on its own parasitics (hold at FF).
Run P9's are the same stage's after its repair, and its DRC column is
the detailed router's count after the five iterations that the flow
now runs. Run P10's are its global route stage's after repair; P10 was
a trial run on two threads beside P9's route, so it does not repeat at
the flow's eight. Run P11 takes P10's placement and builds the tree and
global route with the flow of ``6507f66`` at four threads, and its
detailed route (fourteen threads), ECO (Vt swaps only, ``76759d6``) and
GDS follow (section 11 of *Top level clock tree and routing*). Its slack, TNS and hold
are the ECO stage's on the extracted wires in the flow's mode after the
swaps (hold at FF; -0.0325 ns at SS); at global route it read -0.042 ns,
TNS -0.627 ns and hold +0.005 ns. P9's ECO stage (section 9.4) was
stopped in its reroute. Run P12 rebuilds the top from synthesis on
P11's causes (section 12 of the same record): synthesis to placement
with the flow of ``73f839a``, the tree with that of ``2022fde`` and the
global route with that of ``8c3d47f``; its detailed route, ECO (Vt
swaps only) and GDS use the same flow files. Its slack and hold are
sign-off's (func, SS and FF, on its extraction), its TNS is the ECO
stage's after the swaps, and its DRC column is the detailed router's
count after five iterations. At global route it read -0.059 ns, TNS
-1.253 ns and hold +0.011 ns. Run P12f is the ECO stage with the clock
repair run again on P12's detailed route as a flow variant (section
12.7 of the same record). Its slack is the ECO session's on the flow's
extraction after the clock repair and before the hold repair (404 hold
buffers), and its route stopped twice on pins without an access point. Run P12g is
the same ECO stage with a full route of every net from its guides and
the rewritten tile views (section 12.8 of the same record), on
P12's detailed route with the flow files of ``a487369``. Its slack and
hold are sign-off's (func, SS and FF, on its extraction), its TNS is
sign-off's, and its DRC column is the detailed router's count (0 in its
fourth iteration).

Runs T8 and P13 are the first build of ``make signoff`` from a clean
clone. T8's slack and hold are its sign-off's, and P13's are its global
route stage's after repair; P13's detailed route was stopped when the
machine that ran it was replaced, and its databases are lost. Runs T9
and P14 are the second such build, of ``make signoff
SIGNOFF_FLAGS=--release`` at ``89b77bf``; T9's figures are its sign-off's
(*Tile clock tree and routing*, section 8), and P14's are its global
route stage's after repair (*Top level clock tree and routing*, section
14). P14 was stopped in its detailed route, and its databases are lost
with its machine. Runs T10 and P15 are the build of ``make signoff
SIGNOFF_FLAGS=--release`` with the top's RTL mends of ``6c8a970``; T10's
stages ran at ``b63f94a``, whose tile inputs are those of ``e0a7936``,
and its figures are its sign-off's (*Tile clock tree and routing*,
section 9). P15 ran at ``e0a7936`` up to its detailed route and at
``ebe75ea`` from its ECO on. Its slack, TNS, hold and DRC are those of
its sign-off under ``--release`` (``SIGNOFF FAIL``: setup, hold, port
skew, eight router markers and one short; *Top level clock tree and
routing*, section 15.3). Run P15b is P15's ECO stage run again at
``44ab81a``, with the ECO's new global route resistance-aware (section
15.4); it was lost with its machine before it ended. Runs T11 and P16
are the build of ``make signoff SIGNOFF_FLAGS=--release`` from a clean
clone on the machine that replaced it, with the final Vt-swap stage of
``50b58e7``. T11's synthesis ran at ``1e2899d`` and its later stages at
``50b58e7``; ``98fafd5`` and ``867c42b`` change only the swap sessions,
which swapped no tile cell. Its figures are its sign-off's (*Tile clock
tree and routing*, section 10). P16's stages ran in the same clone as it
went from ``50b58e7`` to ``8ab840b``; the commits in between change only
files that the ECO and later stages read, and P16's inputs up to its
detailed route are P15's. Its detailed route ran with the flow files of ``8ab840b`` (0
markers), and its ECO at ``1127d38``, which splits the ECO's detailed
route into a stage of its own; that route was stopped in its first
iteration, since the ECO's global route foretold hold misses at FF. Its
ECO at ``758d617``, which routed only the changed nets, stopped three
times in the detailed route's third iteration on pins without an
access point (DRT-1231), and the make ended there. Its ECO at
``567baab`` (flow files of ``8981f91``) routed every net again on the
incremental global route's guides and ended with 0 markers; its final
stage, fill and GDS followed. Its figures are its sign-off's under
``--release`` (func, SS and FF): ``SIGNOFF FAIL``, on hold at one
endpoint and slew at one pin, every other check passing (*Top level
clock tree and routing*, sections 16 to 16.6). Run P16b is P16's build brought to ``077ee8b``, whose
final stage ends with the repair session: its final stage, fill and
GDS ran again, and its figures are those of its sign-off under
``--release``. That sign-off passed every check up to ``lvs`` and was
lost with its machine while ``drc`` and ``rtl`` ran, so P16b has no
verdict (section 16.7). Runs T12 and P17 are the build of ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of ``fe11a55`` with an
empty ``build/`` on the machine that replaced it, every stage at that
commit. T12's figures are its sign-off's (*Tile clock tree and
routing*, section 11). P17 was lost with that machine while its top
flow ran; the last stage seen to start was its global route (*Top
level clock tree and routing*, section 17). Runs T13 and P18 are the
same build from a clean clone of ``46123d1``, whose flow files are
those of ``fe11a55``, on the machine that replaced P17's (section 18).
T13's figures are its sign-off's (*Tile clock tree and routing*,
section 12), and P18's are its sign-off's under ``--release``
(*Top level clock tree and routing*, section 18).
