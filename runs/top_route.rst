.. ======================================================================
.. top_route.rst : top level clock tree and routing runs
.. ======================================================================

==================================
Top level clock tree and routing
==================================

1. Run P3: placement and clock tree
===================================

Run P3 built the top of commit ``070c695`` from synthesis through the
clock tree, with the tiles of run T5 by their views. The views were
written from the routed tile one corner a session, without the clock
port's driving cell, and read from the SPEF of the tile's final report.
They give the tile a clock insertion delay of 0.242 ns at SS. The
figures of the placed top (``make top-report``, ideal clocks) are below.

=====================================  ===================================
Figure                                 Run P3, placed
=====================================  ===================================
Top cells after synthesis              46,029 (46,041 with the macros)
Cells placed                           50,536, SLVT 4.0%
Registers above 24 loads               none (resets exempt: 1,048, 810)
Setup at SS                            -0.012 ns
Tracker stages v+1 to v+8              all at or above 0 (v+8 at 0.000)
Die                                    667.440 x 333.720 um
=====================================  ===================================

The clock tree stage (``flow/ptc/clock_tree.tcl``) took the SRAM clock
pins off the net, built the ``clk`` and ``aclk`` trees with the tiles as
macro sinks, and then hung each SRAM on the tree net whose driver
arrives nearest to the register mean less 70 ps. Its log lines:

::

  clk register mean arrival 634.2 ps, SRAM target 564.2 ps
  u_delay_buffer.u_sram_0.u_macro clock on clknet_leaf_24_u_input_stage.data_clk, driver arrival 575.0 ps, 23.2 um away
  u_delay_buffer.u_sram_1.u_macro clock on delaynet_129_clk, driver arrival 563.1 ps, 56.7 um away
  mean arrival: clk 634.3 ps, aclk 414.4 ps
  aclk balance buffers 14, mean arrival: clk 634.3 ps, aclk 636.0 ps

The builder delays the top's registers to the tile pins' arrival plus
the tiles' own 0.242 ns, which puts the top's mean at 634 ps. Hold repair
after the tree inserted 6,475 buffers. Setup after the tree was
-0.159 ns at ``u_tile_7/scan_in[2]`` (TNS -1.864 ns), hold +0.005 ns at
both corners.

The worst paths are structural and need flow changes, not repair:

* Chains 0 to 15 enter their tiles straight from the ``scan_in`` ports.
  The port's 0.470 ns budget and the tile's 0.60 ns input budget add up
  to more than the period, so the tile scan inputs fail setup by about
  0.16 ns in the functional mode. The stitching should put each chain's
  top share ahead of its tiles.
* The placer puts east-block logic into the spine, so the output
  registers sit far from the ``dout`` pins (as in run P2).
* A development run of the same stages showed an output register group
  behind its clock gate reaching its leaf buffer 213 ps late.

2. Run P4: global and detailed route
====================================

Setup repair at global route made no progress on these paths in 35
minutes and was stopped; the top's global route stage now repairs hold
only (``GRT_SETUP_REPAIR = 0``). The global route then had no overflow
on any layer (M2 24.1%, M3 12.6%, M4 14.2%, M5 7.6%, M6 7.5%, M7 2.1%),
and hold repair added 1,143 buffers: setup -0.158 ns, hold +0.005 ns at
SS and -0.0003 ns at FF.

The first detailed route stopped in its first pass:

::

  [ERROR DRT-0255] Maze Route cannot find path of net u_delay_buffer.u_sram_3.read_data\[104\]
    in worker of routeBox ( 31920 215460 ) ( 35910 219450 ).
  Error: detail_route.tcl, 17 DRT-0255

Of the 19 nets, 18 lie between x = 31.9 and 35.9 um, on the SRAM column's
pin edge (x = 33.25 um). A 4 um strip without cells after the row end
caps (``flow/ptc/route_prepare.tcl``) did not change the result: the
second route stopped on the same 19 nets. The SRAM pins are 24 nm high
on a 96 nm pitch, and the column's origin on the row grid put each of
them 18 nm off the M4 tracks (tracks at 12 + 48k nm). The prepare step
now moves the column onto the tracks before global route.

The third global route, with the column moved by 18 nm, had no
overflow and added 1,260 hold buffers: setup -0.155 ns (TNS -9.687 ns),
hold +0.0019 ns at SS and -0.0006 ns at FF. Its detailed route got past
the first pass's point where the earlier two stopped, with no DRT-0255.
It left 16,218 violations after the first pass and 1,981 after the
first optimization iteration. That route was stopped when the session
ended; it was run again from the same database and is recorded in
section 4.

The scan shift simulation on the second global-route database (with
the final tile inside) traced all 7,948 top flip-flops on 17 chains and
passed 15. Chains 0 and 1, which run through tile 0, read unknown at
``scan_out`` on every checked cycle. Section 4 gives the cause.

3. Per-stage table of the tracker
=================================

The tracker's stages, timed after global route with propagated clocks
and placement estimates of the wires (``report_place.tcl`` on
``5_1_grt``), are below. Three stages are negative, because the tree
reaches the tracker's registers with the east block's skew.

========================  ===========  ============
Stage                     Endpoints    Worst (ns)
========================  ===========  ============
tracker v+1 taps          66           +0.565
tracker v+2 tables        218          -0.091
tracker v+3 partials      306          +0.202
tracker v+4 products      82           +0.403
tracker v+5 detector      94           +0.018
tracker v+6 gains         242          +0.136
tracker v+7 filter        174          -0.053
tracker v+8 NCO, tau      282          -0.086
tile pins                 1,568        -0.146
output ports              569          -0.073
========================  ===========  ============
