.. ======================================================================
.. top_placement.rst : top level first placement and global route
.. ======================================================================

================================
Top level first placement (P1)
================================

1. Run
======

Run P1 placed the top at ``NTAPS = 3`` with the eight tiles from the
views of run T3 (written one corner a session, without the clock port's
driving cell) and the four SRAMs by their typical view. The figures below
come from ``report_place.tcl`` and ``top_global_route.tcl`` with the
flow and RTL of commit ``a0d42af``. Hold (-0.017 ns) is before any hold
repair.

==========================================  ===============================
Figure                                      Value
==========================================  ===============================
Die                                         669.600 x 334.800 um (2:1)
Keep-out                                    x 500.796 to 669.600, y 201.960 to 334.800 um (10.003%)
Cells in the keep-out                       0
Top cells after synthesis                   40,960 (34,548 without buffers and inverters)
Top cells placed                            45,407, SLVT 7.5%
Utilization outside the channels            8.7%
Registers above 24 loads                    0 (resets exempt: 834 and 226 loads)
Scan chains                                 16 of 369 top flip-flops after two tile chains, chain 16 with 925 ``aclk`` flip-flops
Global route overflow, whole die            0
Global route overflow, spine east end       0
WNS at SS after placement, ideal clocks     -0.480 ns
TNS                                         -31.8 ns
Early sign-off (``--early`` on placement)   PARTIAL, lock, placement, exceptions, constrained, sdc pass
==========================================  ===============================

The pictures are ``top_placement.png`` (floorplan, grid and pins) and
``top_congestion.png`` (global-route congestion). The congestion is
highest along the tile pin rows and at the SRAMs' pin edge. The placer
put most of the east-block logic into the spine instead of the east
block, because nothing holds it there.

2. What limits timing
=====================

The worst paths at placement are listed below (``report_checks`` on
``3_5_detail_place.odb``, slow corner, ideal clocks).

==============================================================  =========  ====================================================
Path                                                            Slack      Cause
==============================================================  =========  ====================================================
``s_axi_araddr[2]`` to ``u_cfg_bus.cfg_data[11]``               -0.480 ns  RTL: the AXI read address selects the table entry
                                                                           that the ``clk`` configuration bus registers, so
                                                                           a 940 ps input reaches a ``clk`` register
``u_lms.weight_im[1]`` to ``u_lms.weight_im[14]``               -0.126 ns  RTL: add and saturation of ``w`` in one stage
                                                                           mapped to a ripple carry chain
``dout[2]`` output port                                         -0.083 ns  flow: output registers placed in the spine
``u_lms.weight_im[3]`` to ``u_phasor.partial_k1``               -0.076 ns  RTL: pre-add in series with the Booth encoding
``u_tracker.loop_out`` to ``u_tracker.nco_phase[23]``           -0.057 ns  three-operand 24-bit add with cloned loads
tracker table stage                                             -0.036 ns  ``B = A + 16 STEP`` in series with the lookup
``scan_in[5]`` to ``u_tile_2``                                  -0.020 ns  long net up the channel
==============================================================  =========  ====================================================

``repair_timing`` stops on the first path (RSZ-0062) and leaves the rest.
In a scratch run with that path cut, repair brought every register
endpoint to -0.0025 ns or better. The register-file path is an RTL
fault, so the fix is in the RTL and not an exception.

``scan_en`` has a 470 ps budget and reaches about 7,300 SE pins across
the die, which no buffer tree can do in one cycle. The SDC holds it at 0
by case analysis in sign-off's functional mode only, as the interface
document states for functional operation. The flow leaves it free.

3. Not run
==========

Clock tree, hold repair, routing, IR drop, DRC and LVS. The floorplan and
scan check does not yet pass at the top: it matches ``s_axi_aresetn`` to
the north edge's ``s_axi_*`` pattern, its chain tracer does not pass
through the tile instances, and it finds supply pins below M7 at the die
edge where the core spans the full width.

4. Run P2: after the RTL fixes
==============================

Run P2 rebuilt the top from synthesis (``make top-report``) after three
RTL changes: separate read ports of the rotation table for the
configuration bus and for AXI reads, a weight update that adds and
saturates with one mux on the carries, and four products in the weighted
phasor. The table below compares the per-stage worst setup slack at SS
(ns, ideal clocks) of both runs.

=========================  ===========  ===========
Stage                      P1           P2
=========================  ===========  ===========
tracker v+1 taps           +0.482       +0.480
tracker v+2 tables         -0.036       +0.009
tracker v+3 partials       +0.212       +0.221
tracker v+4 products       +0.419       +0.434
tracker v+5 detector       +0.060       +0.046
tracker v+6 gains          +0.167       +0.172
tracker v+7 filter         +0.043       +0.009
tracker v+8 NCO, tau       -0.057       -0.001
coefficient generator      +0.070       +0.027
weighted phasor            -0.076       +0.037
LMS update                 -0.126       +0.011
input stage                +0.136       +0.317
SRAM pins                  +0.128       +0.244
delay buffer               +0.151       +0.091
feeder                     +0.341       +0.461
tile pins                  -0.020       +0.061
output stage               +0.082       +0.089
register file              -0.480       +0.155
resets                     +0.321       +0.355
clock gate enables         +0.672       +0.680
output ports               -0.083       -0.037
=========================  ===========  ===========

The worst slack is -0.037 ns on the ``dout`` ports, within the 5% target
(-0.047 ns). Repair no longer stops early. The top has 46,439 placed
cells, 3.4% of them SLVT, and no register above 24 loads. Two stages are
still negative (tracker v+8 by 1 ps and the output ports), so the table's
"every stage positive" target is not met yet. The ``dout`` registers sit
in the spine rather than at the east edge, which a region for the east
block should cure. Global route, hold and everything after placement were
not run for P2.
