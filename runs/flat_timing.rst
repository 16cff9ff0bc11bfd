.. ======================================================================
.. flat_timing.rst : flat timing across the hierarchy, runs P4 to P18
.. ======================================================================

==================================
Flat timing across the hierarchy
==================================

1. Run
======

``make flat-timing`` (``scripts/flat_timing.sh``) links the final netlist
of the top of run P4 with eight copies of the final netlist of tile run
T5, reads each level's sign-off SPEF at its corner (one copy a tile
instance), applies the top's SDC and reports setup at SS and hold at SS
and FF in both modes, one corner a session. It compares each figure
with the worst slack of the two levels' own sign-off runs. The four
sessions took 230 to 500 s each. P4 is the only top with final
parasitics; T6, the tile that signs off, has not been timed flat.

2. Results
==========

The script printed the table below and ended with ``FLAT TIMING FAIL
(3 of 4 sessions)``.

::

  mode   corner check    flat ns    top ns   tile ns  flat-min  endpoint
  func   SS     setup     -0.085    -0.065     0.005    -0.020  dout[21]
  func   SS     hold      -0.018     0.002     0.015    -0.020  u_input_stage.in_data[142]$_DFF_P_/D
  func   FF     hold      -0.016    -0.016     0.002     0.000  u_cfg_bus.pending_apply$_DFF_P_/D
  shift  SS     setup      1.708     1.706     4.064     0.002  u_regfile.s_axi_rdata[21]$_DFFE_PP_/D
  shift  SS     hold       0.010     0.002     0.015     0.008  u_regfile.aw_word[4]$_DFFE_PP_/D
  shift  FF     hold      -0.016    -0.016     0.002     0.000  u_cfg_bus.pending_apply$_DFF_P_/D

The worst paths that cross a tile boundary were:

==========  ===========  ========  ==================================================
Session     Check        Slack     Path
==========  ===========  ========  ==================================================
func SS     setup        -0.079    ``scan_in[9]`` to ``u_tile_4/phasor_q[29]/SI``
func SS     hold         +0.006    ``u_tile_1/grad[22]`` to ``u_lms.input_grad[68]/D``
func FF     hold         -0.002    ``u_tile_2/grad[43]`` to ``u_lms.input_grad[135]/D``
shift SS    hold         +0.030    ``u_tile_2/grad_valid`` to ``u_lms.input_valid[2]/D``
shift FF    hold         +0.011    ``u_tile_2/grad_valid`` to ``u_lms.input_valid[2]/D``
==========  ===========  ========  ==================================================

3. Diagnosis
============

The setup miss across the boundary is the scan input path of P4, where
the ``scan_in`` port feeds the tile pin directly. It reads 12 ps worse
flat than through the tile's view. The split chains of run P5 put top
flip-flops ahead of each tile, so that path no longer exists.

Two figures differ from the levels' own runs by 20 ps: setup at
``dout[21]`` and hold at the input stage, both on top paths between a
port and a register, with no tile on them. The SDC sets the port budgets
from the mean clock arrival of the registers, and in flat timing that
mean takes in the tiles' registers too. That is the likely cause of the
shift; it has not been confirmed by a flat run with the top's own mean.

The hold paths from the tiles' ``grad`` outputs into the LMS update are
1 to 8 ps worse flat than in the top's own run, which reads the tile
through its view. This matches the margin of 4 to 6 ps that the tile
keeps for the top (``HOLD_MARGIN_PS`` = 10 in the tile's settings), but
at FF on tile 2 it was not enough (-0.002 ns). The tile's views were
written from its final database without the clock port's driving cell.

4. Run P11
==========

``make flat-timing`` on the sign-off runs of P11 (without ``drc``) and
tile T7, four jobs, 15 minutes:

::

  mode   corner check    flat ns    top ns   tile ns  flat-min  endpoint
  func   SS     setup      0.000     0.000     0.008     0.000  u_lms.sum_im[25]$_DFF_P__clone0/D
  func   SS     hold      -0.015    -0.027     0.017     0.011  u_lms.input_grad[133]$_DFF_P_/SI
  func   FF     hold      -0.014    -0.014     0.005     0.000  u_lms.input_grad[133]$_DFF_P_/SI
  shift  SS     setup      1.723     1.725     4.067    -0.002  u_regfile.g_entry[5].u_committed_gate.u_icg/ENA
  shift  SS     hold      -0.025    -0.027     0.017     0.002  u_lms.input_grad[133]$_DFF_P_/SI
  shift  FF     hold      -0.014    -0.014     0.005     0.000  u_reset.rst_core_n$_DFF_P_/D
  FLAT TIMING FAIL (4 of 4 sessions)

Every session fails on hold at the top's own endpoints, the misses of
P11's sign-off (scan inputs fed from ports, the reset synchronizer);
flat timing reads them 0 to 12 ps better than the top's own run. The
paths across the tile boundary hold: the worst setup is +0.032 ns from
``u_tile_0/out_valid`` to the output gates' enables (func, SS), and the
worst hold +0.027 ns from ``u_tile_1/grad`` to the LMS inputs (func, SS)
and +0.010 ns from ``u_tile_5/grad_valid`` (shift, FF). In functional
mode at FF one boundary path misses hold: -0.011 ns from
``u_tile_5/grad[6]`` to ``u_lms.input_grad[236]``. It is not among the
session's worst endpoints, which are the top's own, and an earlier
version of this record left it out; a second run with the SDC of
``15253b6`` gave the same figure. Its cause has not been read.

5. Run P12
==========

``make flat-timing`` on the sign-off runs of P12 (without ``drc``) and
tile T7, four jobs, 49 minutes (beside a rerouting ECO of six threads):

::

  mode   corner check    flat ns    top ns   tile ns  flat-min  endpoint
  func   SS     setup     -0.027    -0.027     0.008     0.000  u_tracker.u_table_b.sine[8]$_DFF_P_/D
  func   SS     hold      -0.001    -0.001     0.017     0.000  u_regfile.aw_word[3]$_DFFE_PP_/D
  func   FF     hold      -0.010    -0.003     0.005    -0.007  u_lms.input_grad[51]$_DFF_P_/D
  shift  SS     setup      1.711     1.709     4.067     0.002  u_regfile.g_entry[2].u_committed_gate.u_icg/ENA
  shift  SS     hold       0.003    -0.001     0.017     0.003  u_reset.rst_core_n$_DFF_P_/D
  shift  FF     hold       0.000    -0.003     0.005     0.003  u_lms.input_valid[1]$_SDFF_PN0_/D
  FLAT TIMING FAIL (3 of 4 sessions)

In functional mode at SS, flat timing reads P12's own sign-off misses
(the tracker's v+2 sine tables, an AXI input). At FF the worst hold is
a path across the tile boundary, -0.010 ns from ``u_tile_1/grad[5]`` to
``u_lms.input_grad[51]``, with others of the same kind from tiles 1 and
5 down to -0.008 ns; P11 had -0.011 ns on a like path. Read on the flat
report: the tile's gradient register is clocked at 356.9 ps through the
tile's own gate, the LMS input register at 443.5 ps, 50 ps after the
``clk`` registers' mean at FF (393.4 ps), and three hold buffers give
84 ps of data delay. The top's own run, with the tile's fast view, does
not list this endpoint among its misses; how far the view's minimum
clock-to-output differs from the flat path has not been read. In shift
mode at FF the worst hold reads 0.000 ns, a miss below a picosecond at
``u_lms.input_valid[1]`` from ``u_tile_1/grad_valid``. Setup across the
boundary holds: +0.046 ns at SS from ``u_tile_4/out_valid`` to the
output gates' enables.

The boundary hold path was then timed term by term in OpenSTA, once
flat (the tile's netlist and extraction inside the top's) and once with
the tile's fast view as the top's sign-off times it. The capture side is
the same in both (443.5 ps, 8.0 ps uncertainty, 6.6 ps of pessimism
removed at ``clk_trunk_spine``, 6.0 ps library hold), and the whole
difference of 13.8 ps lies in the launch:

==========================================  ===================  ===================
Launch term at FF, derated (nominal), ps    Flat                 Tile view
==========================================  ===================  ===================
Top clock at the tile's leaf buffer         226.8 (238.8)        229.2 (241.2)
Leaf output to the first top hold buffer    177.1 (186.5)        188.6 (198.5)
Top data path to ``D``                      36.7                 36.6
Slack                                       -10.3 (+29.0)        +3.4 (+43.4)
==========================================  ===================  ===================

The view's clock-to-output arc for ``grad[5]`` is 196.7 ps at the top's
1.46 fF, where the tile's own netlist and extraction give about 182 ps.
Two causes make up the difference. ``write_timing_model`` writes one arc,
from the late arrival, which at FF is 9.0 ps above the early one (7.1 ps
of it in the tile's clock tree). And the tile's SDC sets 4 fF on every
output, which stays inside the arc and is counted again by the top's own
load, 5.3 ps. The lumped clock pin and the view's ideal clock slew nearly
cancel (+2.5 and -2.3 ps), and the 5% derate narrows the gap by 0.7 ps.
A fast view written without the SDC's output load gives -1.6 ps for the
path in the top's own timing. A ``set_load 0`` after the SDC did not
clear the load, so the load has to be kept out while the SDC is read, as
``flow/scripts/views.tcl`` already does for the clock port's driving
cell. The early arc has no place in ``write_timing_model``'s output, so
the remaining 9 ps needs either a hold margin at the boundary or hold
judged on the tile's netlist. Neither has been built; the views and the
top were not rebuilt in this record.

5.1 Tile views at the boundary
------------------------------

The tile's views were rewritten after the term-by-term reading above
(``flow/scripts/view_arcs.tcl``, sourced by ``views.tcl`` and
``handoff_views.tcl``). Each view is still written in a session of its
own corner. In that session the SDC's output loads are kept out, the
model is written once under the SDC's derates and once with the global
derates at 1.0, and the merged view takes the delay arcs from the
nominal model and the constraint arcs (setup and hold at the tile's
inputs) and clock tree paths from the derated one, since the top
derates delays but not timing checks. A second term showed up in the
nominal session: ``write_timing_model`` writes the maximum arrival even
at derates of 1.0, and at FF an output's minimum arrival lies 6.7 to
20.5 ps below it (``grad[5]`` rising: 196.55 against 206.68 ps with the
clock port's driving cell; the clock network alone 149.9 against
158.1 ps, from the library's pin capacitance ranges). The fast and
typical views, which judge hold, therefore shift each output's
clock-edge arcs by its minimum less maximum arrival for each edge (at
TT, 9.7 to 28.1 ps); the slow view keeps the maximum, since it judges
setup. ``grad[5]``'s fast arc at 1.44 fF went from 196.2 ps to 181.6 ps;
the flat path gives about 182 ps. The LEF and the constraint arcs are
unchanged. ``scripts/view_arcs_check.tcl`` (in CI) checks the merge on
small models and stops it on eight kinds of malformed input; run
against a copy of the script without the shift it fails.

P12's sign-off netlist and extraction timed in OpenSTA with the tile's
old and new views (script beside the term-by-term reading, boundary
paths only, endpoints with slack below 0):

=============================================  ==================  ==================
Paths across the tile boundary, ps             Old views           New views
=============================================  ==================  ==================
FF hold from tile outputs                      +3.4, 0 below 0     -10.1, 61 below 0
FF hold into tile inputs                       +20.3               +20.3
SS setup from tile outputs                     +40.5               +53.3
SS hold from tile outputs                      +45.8               +36.3
SS setup into tile inputs                      +94.2               +94.2
=============================================  ==================  ==================

The top's own timing now reads the flat figure at the worst endpoint
(-10.1 against -10.3 ps at ``u_lms.input_grad[51]``), so the top's
repair sees these misses. The slow view's hold across the boundary is
still read from the maximum arrival and is judged flat at SS (no miss
there in P12). P12 was built on the old views; the ECO on its route
(run P12g) is the first stage that times with the new ones.

6. Run P12g
===========

``make flat-timing`` (four jobs, 18 minutes) on P12g's and T7's sign-off
netlists and extractions at ``4ab78aa``:

::

  mode   corner check    flat ns    top ns   tile ns  flat-min  endpoint
  func   SS     setup      0.000     0.000     0.008     0.000  u_lms.rotated_re[37]$_DFF_P_/D
  func   SS     hold       0.011     0.011     0.017     0.000  u_input_stage.in_data[96]$_DFF_P_/SI
  func   FF     hold      -0.010     0.001     0.005    -0.011  u_input_stage.in_data[335]$_DFF_P_/D
  shift  SS     setup      1.712     1.714     4.067    -0.002  u_regfile.g_entry[2].u_committed_gate.u_icg/ENA
  shift  SS     hold       0.020     0.011     0.017     0.009  u_regfile.s_axi_rdata[5]$_DFFE_PP_/D
  shift  FF     hold       0.007     0.001     0.005     0.006  u_lms.input_valid[2]$_SDFF_PN0_/D
  FLAT TIMING FAIL (1 of 4 sessions)

The tile-boundary hold that failed on P12 passes: the worst boundary
path at FF is +5 ps (tile outputs ``grad`` to the LMS inputs), after the
ECO repaired the 61 endpoints that the new fast view exposes. The one
miss is a port path inside the top, ``din[335]`` to
``u_input_stage.in_data[335]``, at -10.2 ps flat against +1.0 ps in the
top's own timing. The data path and the capture clock are the same in
both sessions (capture at 410.2 ps); the input delay's reference is
not. The SDC counts the port budgets from the clock pin of the register
nearest the clock's mean arrival, and flat timing, which sees the
tiles' registers too, picks ``u_tile_5/difference_q[1][10]`` (early
arrival 357.2 ps), where the top's session picks
``u_phasor.g_entry[66].stored[1]`` (368.4 ps). The 11.2 ps between the
two references is the whole difference, and it is also the cause of the
port-path differences of the earlier flat runs. The flat check should
apply the top's reference register, as the top's sign-off does; it does
not yet, so the session stays a listed miss.

7. Run P12g, with the top's reference registers
===============================================

``scripts/flat_timing.tcl`` now cuts the SDC helper's register list to
the top's own registers (tiles' registers and SRAMs left out) as soon
as the SDC has sourced the helper, so that the port budgets count from
the register that the top's own session picks. In the shift sessions
the reference is chosen with ``scan_en`` free, and the session then
times with ``scan_en`` free, as ``scripts/shift_timing.tcl`` does: with
the case at 1, an ICG passes no rising edge in OpenSTA, and the
registers behind the gates had no arrival, so the earlier shift
sessions left them untimed. The script stops when the SDC does not
source the helper; it was seen to stop on an SDC with only a
``create_clock``.

Each session prints its reference registers, and they are the ones in
the top's sign-off SDC of the same corner at ``4ab78aa``
(``timing/<mode>/<corner>/effective.sdc`` of the run):
``u_lms.input_grad[226]`` and ``u_regfile.shadow_ki[2]`` at SS,
``u_phasor.partial_imag_imag[0][11]`` and
``u_regfile.g_entry[2].committed_entry[12]`` at FF, for ``clk`` and
``aclk``. (The record above names ``u_phasor.g_entry[66].stored[1]``
for the top's FF session; that name came from a probe, not from
sign-off's SDC, and was wrong. The 11.2 ps and the cause stand.)

``make flat-timing`` (four jobs beside the top's flow, 14 to 22 minutes
a session) on the same netlists and extractions:

::

  mode   corner check    flat ns    top ns   tile ns  flat-min  endpoint
  func   SS     setup      0.000     0.000     0.008     0.000  u_lms.rotated_re[37]$_DFF_P_/D
  func   SS     hold       0.011     0.011     0.017     0.000  u_input_stage.in_data[96]$_DFF_P_/SI
  func   FF     hold       0.001     0.001     0.005     0.000  u_input_stage.in_data[335]$_DFF_P_/D
  shift  SS     setup      1.155     1.714     4.067    -0.559  u_tile_3/u_gate_input.u_icg/SE
  shift  SS     hold       0.011     0.011     0.017     0.000  u_input_stage.in_data[96]$_DFF_P_/SI
  shift  FF     hold       0.001     0.001     0.005     0.000  u_input_stage.in_data[335]$_DFF_P_/D
  FLAT TIMING PASS

All four sessions pass. Flat timing and the top's sign-off now agree to
the picosecond at every worst endpoint. The shift sessions' worst setup
path is new: ``scan_en`` to the tile's clock gates' ``SE`` pins, timed
now that ``scan_en`` is free (+1.155 ns of the 5 ns shift period after
the 2.5 ns input budget), and their hold figures are the functional
ones, since the data paths are timed in shift too. Across the tile
boundary the worst hold is +5 ps at FF (tile ``grad`` outputs to the
LMS inputs) and +36 ps at SS; the worst setup is +44 ps at SS
(``u_tile_4/out_valid`` to the output gates' enables). With the
functional sessions' references alone fixed (the shift sessions then
still with ``scan_en`` held), the same four sessions had passed with the
same functional figures.

8. Run P18, the release build
=============================

``make flat-timing`` ran as part of ``make signoff
SIGNOFF_FLAGS=--release`` on top P18 with tile T13 (the release build
from a clean clone of ``46123d1``, RTL with the mends of ``6c8a970``),
after both levels' sign-off, four jobs, 387 to 672 s a session:

::

  mode   corner check    flat ns    top ns   tile ns  flat-min  endpoint
  func   SS     setup      0.001     0.001     0.010     0.000  u_tracker.u_table_b.cosine[7]$_DFF_P_/D
  func   SS     hold       0.011     0.011     0.017     0.000  u_input_stage.in_data[69]$_DFF_P_/SI
  func   FF     hold       0.001     0.001     0.004     0.000  u_input_stage.in_data[262]$_DFF_P_/D
  shift  SS     setup      1.341     1.654     4.069    -0.313  u_tile_0/u_gate_input.u_icg/SE
  shift  SS     hold       0.011     0.011     0.017     0.000  u_input_stage.in_data[69]$_DFF_P_/SI
  shift  FF     hold       0.001     0.001     0.004     0.000  u_input_stage.in_data[262]$_DFF_P_/D
  FLAT TIMING PASS

All four sessions pass, and flat timing agrees with the top's sign-off
at every functional worst endpoint. Across the tile boundary the worst
setup is +33 ps at SS (``u_tile_0/out_data[56]`` to the output stage)
and the worst hold +39 ps at SS (tile ``grad`` outputs to the LMS
inputs) and +5 ps at FF in both modes (``u_tile_5/grad[8]`` to
``u_lms.input_grad[238]``).
