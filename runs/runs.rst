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
28 ps uncertainty, ideal clocks, after detailed placement. No run has
reached clock tree synthesis or routing, so hold, overflow after detailed
routing and DRC counts are not measured yet.

=====  ========  =======  ======================  =========  =========  ==========  =========  ===========
Run    Commit    Level    Stage reached           WNS (ns)   TNS (ns)   Hold        Overflow   Cell area
=====  ========  =======  ======================  =========  =========  ==========  =========  ===========
T1     0061235   tile     detailed placement      -0.132     -35.858    not run     not run    NTAPS 4
T2     0061235   tile     detailed placement      -0.007     -0.056     not run     not run    NTAPS 4
T3     0061235   tile     detailed placement      -0.0085    -0.032     not run     not run    6,266.8 um2
P1     a0d42af   top      global route            -0.480     -31.8      -0.017      0          45,407 cells
P2     6a31de3   top      detailed placement      -0.037     see rec.   not run     not run    46,439 cells
=====  ========  =======  ======================  =========  =========  ==========  =========  ===========

2. Records
==========

``tile_placement.rst`` records runs T1 to T3. ``top_placement.rst``
records the top's first placement and global route, and run P2 after
the RTL fixes that P1 called for.
