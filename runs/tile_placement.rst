.. ======================================================================
.. tile_placement.rst : tile trial placement runs
.. ======================================================================

===========================
Tile trial placement
===========================

1. Runs T1 and T2: placement repair
===================================

The first placement of the tile (``NTAPS = 4``) ran global and detailed
placement with cloning but without timing repair. Its worst path started
at a phasor input register, where one Booth decode gate drove about 70
loads through five buffers (1,004 ps). 69 registers were left above 24
loads, 63 of them ``out_data`` registers that also drive output ports,
which the cloning script skipped.

The fix was ``repair_timing -setup -skip_gate_cloning`` at placement and
cloning that keeps the port group on the original register. Gate cloning
by the repair had put one register back at 25 loads.

The table below compares the runs (``make tile-report``).

=====================  ==============  =============  =============
Figure                 T1              T2             T3 (NTAPS 3)
=====================  ==============  =============  =============
WNS (ns)               -0.132          -0.007         -0.0085
TNS (ns)               -35.858         -0.056         -0.032
Registers above 24     69              0              0
Cells placed           51,982          52,656         49,314
Utilization            52.8%           53.8%          53.1%
=====================  ==============  =============  =============

2. Run T3: NTAPS 3
==================

The first flow synthesis gave 48,675 cells at ``NTAPS = 4`` and 46,335 at
``NTAPS = 3``, so the tile was rebuilt at 3 taps. The outline follows from
5,502.4 um2 of synthesized area grown by 1.25 at 58% utilization: a die of
93.258 x 132.840 um. Placed area is 1.15 times the synthesized area, so
the placed utilization is 53.1%, below the 58% target. The outline is
derived again from the routed tile at RTL freeze.

The per-stage setup slack table at SS from ``make tile-report`` is below.

========================  ===========  ============
Stage                     Endpoints    Worst (ns)
========================  ===========  ============
m pin registers           2,103        +0.019
m+1 partial products      3,063        -0.006
m+2 products              987          +0.022
m+3 difference            507          +0.027
m+4 output                1,008        +0.022
m+5 gradient digits       825          -0.009
m+6 gradient              141          +0.061
configuration             1,721        +0.020
clock gate enables        16           +0.062
output ports              116          +0.009
========================  ===========  ============

The worst path runs from ``rotation_re[0][6]`` to ``grad_digits_q[236]``
through 21 cells. Its SDFHx1 drives 24.5 fF, so its clock-to-output is
184 ps. The early sign-off run (``make tile-early``) gave SIGNOFF PARTIAL
with lock, placement, exceptions, constrained and sdc passing. The
floorplan and scan check (``make tile-check``) passed with four chains of
862, 862, 862 and 863 flip-flops, and was seen to fail on the unplaced
database.

Not checked in these runs: clock tree, hold, routing, IR drop and DRC.
Two stages are negative by under 10 ps with ideal clocks, so the per-stage
table does not yet meet its "every stage positive" target.
