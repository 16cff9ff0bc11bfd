.. ======================================================================
.. integration.rst : Anticline-PTC notes for chip integration
.. ======================================================================

================================
Anticline-PTC integration notes
================================

1. Block
========

``ptc`` is the pilot-tone jitter canceller for one lane and polarization
of the receiver, hardened in ASAP7 for a 941 ps core clock. The chip
carries eight copies of it, one for each lane and polarization. Each copy
is a 654.480 by 327.240 um rectangle that contains eight instances of
the hardened tile ``ptc_tile`` and four ``fakeram7_64x256`` SRAMs. Its
northeast corner is a keep-out for the lane's process monitor and
thermal sensor. The outline was fixed at RTL freeze. The function and
the ports are given in *Anticline-PTC interface*, and the layout in
*Anticline-PTC floorplan and clocking*.

The block is signed off on the release build of ``make signoff
SIGNOFF_FLAGS=--release`` from one clean checkout: tile T13 and top
P18, which contains eight copies of T13, each ``SIGNOFF PASS`` under
``--release`` (*Tile clock tree and routing*, section 12, and *Top
level clock tree and routing*, section 18). P18 is built from the RTL
with the mends of commit ``6c8a970``: an apply marker is cleared as it
is read, so it cannot act again when a later commit raises D
(*Anticline-PTC interface*, section 4.1), and the AXI slave's readies
and valids are 0 from the edge at which its reset register first holds
0 (*Anticline-PTC interface*, section 5.2). The views to hand over are
those of T13 and P18.

Unless a figure names T13 or P18, the figures of these notes are those
of the earlier signed-off pair, tile T7 and top P12g, built from the
RTL before those mends; they were not all
measured again on P18. Section 9 lists the run behind each figure.

2. Hand-off views
=================

The views of both levels are written by ``make handoff`` into
``build/handoff/ptc_tile`` and ``build/handoff/ptc`` from each level's
final database, once both levels are built. They are listed below, with
``NAME`` standing for the level.

====================  ======================================  =========================================
View                  File                                    Notes
====================  ======================================  =========================================
GDS                   ``NAME.gds``                            the top's GDS contains the tiles
LEF                   ``NAME.lef``                            see below
Liberty, SS           ``NAME_slow.lib``                       0.63 V, 100 C
Liberty, FF           ``NAME_fast.lib``                       0.77 V, 0 C
Netlist, synthesized  ``NAME_synth.v``                        before scan insertion
Netlist, final        ``NAME.v``                              after scan, clock tree and ECO
SPEF, SS and FF       ``NAME_slow.spef``, ``NAME_fast.spef``  extracted from the routed layout
SDC                   ``NAME_func.sdc``, ``NAME_shift.sdc``   one file a mode, see below
Pin order             ``NAME_pins.txt``                       direction, edge, layer, order and offset
                                                              of each pin
====================  ======================================  =========================================

Each timing model is written in an OpenROAD session with only its own
corner loaded, so that the fast model carries the fast clock-to-output.
The parasitics are extracted in that session with the platform's rules
and read back before the model is written. The rules hold one process
corner, so the two SPEF files carry the same parasitics, as in sign-off.
The models are written in the functional mode as the flow times it,
with ``scan_en`` free, so they keep its hold check. The data inputs
keep the BUFx2 driving cell of the constraints, as in the views that
the top is built and signed off with. The clock ports have none,
because the model would otherwise count the driver's delay (25 ps) into
every arc, and the outputs carry no load from the constraints, which
the chip's own load would count again.

The chip derates each model's delay arcs with its own on-chip
variation, so they are written nominal (derates at 1.0), while the
setup and hold constraints at the inputs, which a timer does not
derate, keep the block's 5% derates. A model holds one arc for each
output, so the slow model's clock-to-output is the maximum arrival
(for setup) and the fast model's the minimum arrival (for hold), each
output shifted by its own difference between the two in the session;
at a tile output at FF that difference is 7 to 21 ps. Hold at SS across
the block's outputs read from the slow model is therefore optimistic by
that difference at SS; the flat timing of this project judges it on the
netlists (*Flat timing across the hierarchy*, section 5.1, "Tile views at
the boundary").

The tile's LEF covers every layer that the tile uses with one
obstruction. The top's LEF follows its shapes. The floorplan obstructs
the keep-out on M1 to M7 to keep the top's own router out of it, and
those obstructions are left out of the hand-off LEF, so the keep-out is
free in it on every layer (section 6.1).

The SDC files hold the modes as sign-off times them and source no other
file. Every value is a number, and every exception keeps its reason.
Port delays count from the clock's arrival at the register clock pin
named by ``-reference_pin``, which is the register nearest the mean
arrival of that clock at SS and FF alike. The file gives both means in
a comment. The reference pin is named in the final netlist, so the SDC
applies to ``NAME.v`` and not to the synthesized netlist. Each file is
read in OpenSTA with the final netlist, its SPEF and the platform's
Liberty at both corners, and a file that raises any warning there is
removed.

In the pin order, the order and offset of a pin count from the south
end of a west or east edge and from the west end of a north or south
edge. The offset is that of the pin's centre, in um. Supply pins are
not listed.

``make handoff`` has written the views of tile T13 and of top P18 (the
top's Liberty at SS and FF with 569 clock-to-output arcs each, and
1,171 signal pins in its pin list). On P12g's views the top's LEF and
Liberty were read back in a fresh OpenROAD session (the longest
clock-to-output arc 968.2 ps at SS and 547.4 ps at FF).

3. Clocks
=========

3.1 Clocks and corners
----------------------

Both clocks must come from one source. The block has no asynchronous
clock. The two clocks are listed below.

=========  ========  =============  ==============  ==========================================
Clock      Port      Period, func   Period, shift   Relation
=========  ========  =============  ==============  ==========================================
Core       ``clk``   0.941 ns       5.0 ns          reference
AXI        ``aclk``  1.882 ns       5.0 ns          rises with every second rise of ``clk``
=========  ========  =============  ==============  ==========================================

Setup is timed at SS (0.63 V, 100 C) with 5% OCV and 28 ps of
uncertainty, and hold at SS and FF with 8 ps. The SRAMs have a typical
view only and are derated by 10% at every corner instead of 5%, so every
timing figure of the top that involves them is an estimate.

3.2 Insertion delay
-------------------

The port budgets of section 5 count from the mean arrival of each clock
at the block's registers, not from the clock pin. The chip must
therefore clock the registers that exchange data with the block at that
mean arrival. In the chip's tree the block's ``clk`` pin is a sink with
its own insertion delay equal to the top's register mean, and the pin
must be reached earlier than the chip's interface registers by that
amount, at SS and at FF. The minimum port delays are 0 ns, so a chip
register that launches into the block ahead of the block's mean
arrival, or captures from it after that arrival, misses hold at the
port, at FF in particular.

The tiles are balanced to the top's registers inside the block. A
tile's register arrival is its clock pin arrival plus the insertion
delay of the tile's timing view, 216.1 ps at SS (the mean of the
view's 189.8 and 242.4 ps clock paths, tile T7). The clock tree stage
brings the tiles' registers within 10 ps of the top's register mean at
SS, and the global route stage measures the balance again on its own
parasitics and adds delay buffers ahead of the early branch before any
hold repair. The figures of P12g are listed below: the tree and global
route stages are P12's, and the means on sign-off's extraction come
from ``scripts/clock_means.tcl``.

==================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure (ps)                         Tree, SS    Tree, FF    Route, SS   Route, FF   Final, SS   Final, FF
==================================  ==========  ==========  ==========  ==========  ==========  ==========
Top register mean arrival           705.7       447.8       686.4       420.9       638.1       395.1
Tile registers less top registers   +9.3        -5.1        -3.6        -10.6       .           .
SRAM lead                           80.6        63.1        102.5       76.7        .           .
==================================  ==========  ==========  ==========  ==========  ==========  ==========

The tile offset and the SRAM lead were not measured on the final
extraction. The tree stage stops if the SRAM lead falls below 58 ps at
either corner or exceeds 150 ps at SS. These bounds rest on the SRAM's
typical view and are estimates (*Anticline-PTC floorplan and
clocking*, section 8.2).

The hand-off SDC of a build states the means that its port delays
count from, and the chip must balance to those of the build it
receives: 638.1 ps at SS and 395.1 ps at FF for P12g.

3.3 aclk against clk
--------------------

The paths between the two clocks are timed as ordinary synchronous
paths of one ``clk`` period, with no synchronizer, so the rising edges
of ``aclk`` must stay aligned with every second rising edge of ``clk``
at the block's pins. Ports on ``aclk`` are timed against ``aclk`` at
the boundary. Inside the block the clock tree stage delays the ``aclk``
tree at its root until its register mean at SS lies within 15 ps of
the ``clk`` register mean. On sign-off's extraction of run P12g
(``scripts/clock_means.tcl``) the ``aclk`` registers arrive at 652.3 ps
at SS and 402.6 ps at FF, 14.2 ps and 7.5 ps after the ``clk``
registers. The block assumes that its two clock pins rise together, so
the chip must drive them from one point of its tree with equal
insertion delay, and balance its own ``aclk`` registers to the same
mean as its ``clk`` registers.

4. Resets
=========

Both resets are synchronous and active low, and each is timed as data on
its own clock (section 5). Each has a defined effect when asserted
alone, and no port accepts a transfer while the logic behind it is in
reset. The resets are listed below with their minimum lengths
(*Anticline-PTC interface*, section 5).

===================  ========  ===============  ==================================================
Reset                Clock     Minimum length   Effect when asserted alone
===================  ========  ===============  ==================================================
``rst_n``            ``clk``   4 cycles         clears the datapath and tone-loop state, the
                                                running fields and the tiles' configuration
                                                copies, drops any apply in flight, holds
                                                ``dout_valid`` at 0 and ignores ``din``
``s_axi_aresetn``    ``aclk``  2 cycles         returns the register file's shadow and committed
                                                sets to their reset values, holds every AXI ready
                                                and valid at 0 and drops any apply in flight
===================  ========  ===============  ==================================================

``rst_n`` is taken through two registers, and the tiles follow two edges
later. The register file keeps its contents through ``rst_n`` alone, but
its ready signals fall at the second ``aclk`` edge after ``rst_n`` is
first sampled low, so a write that completes at or before then lands in
the shadow set. Every AXI ready and valid is 0 from the first ``aclk``
edge at which the AXI reset register holds 0. Through ``s_axi_aresetn`` alone the datapath keeps running
with its running fields until the resend after the reset loads the
reset values.

After either reset, the register file sends its committed set to the
tiles again, applies it, sends the pending shadow values and only then
raises its ready signals. They rise at the first ``aclk`` edge after
``clk`` edge ``s+71+D``, where ``D`` is the committed delay and ``s``
is two ``clk`` edges after the first high sample of ``rst_n`` or one
after that of ``s_axi_aresetn``, whichever reset is released last. At
the reset value ``D`` = 13 this is about 43 ``aclk`` cycles after the
release. The exact edges are given in *Anticline-PTC interface*,
section 5.3.

5. Ports
========

5.1 Port budgets
----------------

The port budgets are the specification's limits. Delays count from the
mean clock arrival at the block's registers (section 3.2), with a
minimum of 0 ns. Inputs are driven by ``BUFx2_ASAP7_75t_L``, and
outputs drive 4 fF. The budgets are listed below.

===============================================  ========  ===========  ============
Ports                                            Clock     Input (ns)   Output (ns)
===============================================  ========  ===========  ============
``din``, ``din_valid``                           ``clk``   0.330        .
``dout``, ``dout_valid``                         ``clk``   .            0.380
``s_axi_*``, ``s_axi_aresetn`` included          ``aclk``  0.940        0.940
``rst_n``, ``scan_en``, ``scan_in[15:0]``        ``clk``   0.470        .
``scan_out[15:0]``                               ``clk``   .            0.470
``scan_in[16]``, ``scan_out[16]``                ``aclk``  0.470        0.470
every port, shift mode                           both      2.5          2.5
===============================================  ========  ===========  ============

On P12g every port path meets its budget at sign-off. The closest is
hold at an AXI4-Lite input at FF (+0.9 ps into ``u_regfile.w_data[5]``),
and the ``clk`` port registers' clock arrivals spread by 0.033 ns at
SS, against the specification's 0.047 ns.

5.2 Pins
--------

The pins lie on the edges listed below. Within each bus, bit 0 is at
the south end of a west or east edge and at the west end of a north or
south edge. Each group is spread evenly over its span less 2 um at
each end, and every pin is put on the nearest routing track.

=======  ========================================  =====  =====  ========================  =========
Edge     Ports                                     Pins   Layer  Span (um)                 Step (um)
=======  ========================================  =====  =====  ========================  =========
West     ``din_valid``, ``din``                    513    M6     y = 0 to 327.240          0.630
East     ``dout_valid``, ``dout``                  513    M6     y = 0 to 197.640          0.377
North    ``s_axi_*``, ``s_axi_aresetn`` excepted   106    M5     x = 0 to 82.944           0.745
South    clocks, resets, scan                      39     M5     four groups, below        .
=======  ========================================  =====  =====  ========================  =========

The south edge holds four groups, each at the foot of the block or
channel that its signals climb. They are listed below from west to
east, with the ports in their order along the edge.

===========  ===================  ===================================================  =========
Foot of      Span x (um)          Ports, west to east                                  Step (um)
===========  ===================  ===================================================  =========
West block   0 to 82.944          ``rst_n``, ``s_axi_aresetn``, ``scan_in[16]``,       19.736
                                  ``scan_out[16]``
Channel 0|1  174.528 to 184.464   ``scan_in`` of chains 0 to 3 and 8 to 11, then       0.371
                                  ``scan_out`` of the same chains
Channel 1|2  276.048 to 285.984   ``aclk``, ``clk``, ``scan_en``                       1.979
Channel 2|3  377.568 to 387.504   ``scan_in`` of chains 4 to 7 and 12 to 15, then      0.371
                                  ``scan_out`` of the same chains
===========  ===================  ===================================================  =========

``clk`` stands at x = 281.016 um, on the centre line of the tile field.
The east pins end at the keep-out's south edge, and the north pins end
at the west block's east edge, so no pin lies on the keep-out. The
exact offsets of a build are in its pin order file.

6. Physical integration
=======================

6.1 Outline and keep-out
------------------------

The frozen outline is listed below, with coordinates in um from the
southwest corner of the die (*Anticline-PTC floorplan and clocking*,
section 4). Every top from run P5 on is built on it.

=============  ===================  ===================  ====================  ===========
Region         x (um)               y (um)               Size (um)             Area (um2)
=============  ===================  ===================  ====================  ===========
Die            0 to 654.480         0 to 327.240         654.480 by 327.240    214,172
Keep-out       489.186 to 654.480   197.640 to 327.240   165.294 by 129.600    21,422
=============  ===================  ===================  ====================  ===========

The keep-out is 10.002% of the die. The block places no cell in it and
no wire, via, pin or supply shape on any layer from M1 to M7. The
specification bars block routing below M7 only, but the top keeps M7
clear as well. The floorplan obstructs the keep-out on M1 to M7, and
the power grid builder cuts its straps at those obstructions. On M7 the
top therefore puts nothing over the keep-out, and the M7 straps whose
x lies between 489.186 and 654.480 um stop just short of its south edge
(y = 197.640 um). The floorplan and scan check on P12g's final database
(``make top-check-final``) finds no instance in the keep-out and no
wire, via or pin in it below M7.

The chip's M8 and M9 grid may pass over the keep-out, and the monitor
and the sensor may use every layer inside it. The top's hand-off LEF
has no obstruction there (section 2).

6.2 Layers
----------

The layers are shared between the block and the chip as listed below.

======  ==========  ====================================================  ==========================
Layer   Direction   Block                                                 Chip
======  ==========  ====================================================  ==========================
M1..M6  .           tiles and top                                         keep-out only
M7      vertical    top only: signals, supply straps and supply pins,     keep-out only
                    none over the keep-out
M8      horizontal  none                                                  grid
M9      vertical    none                                                  grid
======  ==========  ====================================================  ==========================

6.3 Supply connection
---------------------

The block's VDD and VSS pins are its M7 straps, and the chip's M8 grid
connects to them from above. No supply pin lies on any other layer.
The core, and with it the grid, stops 1.08 um inside the west and east
edges and 0.54 um (two rows) inside the north and south edges. The M7
straps are set as listed below.

=====================  =========================
Item                   M7 straps
=====================  =========================
Width                  0.544 um
Spacing, VDD to VSS    0.128 um
Pitch of a pair        10.8 um
First strap (VSS)      centred 1.0 um inside the
                       core, at x = 2.08 um
Extent in y            0.54 to 326.70 um
=====================  =========================

The positions are those that the grid script gives on the frozen
outline. They were not read back from a built database of the top.

The straps run north-south over the whole core height, over the tiles
and the SRAMs as well, and reach down to the tiles' M6 supply pins and
through M5 and M6 to the top's rails. M8 runs east-west, so every chip
M8 strap crosses a VDD and a VSS strap of the block every 10.8 um. It
lands on them along the whole width of the die below y = 197.640 um,
and west of x = 489.186 um above it. Over the keep-out there is no M7
to land on.

6.4 IR drop
-----------

The static IR drop may reach 3% per rail. This is shared out evenly
between the levels, because their drops add. The chip's own grid and
bumps are outside this budget. Each SRAM is counted at 5 mW, the
specification's value. The shares are listed below.

==================================================  =====  ============================  ==============================
Level, measured from                                Share  Measured                      Run
==================================================  =====  ============================  ==============================
Tile, from its M6 supply pins                       1.5%   0.354% (VDD), 0.358% (VSS)    T7 sign-off
Top, from its M7 pins to every cell and tile pin    1.5%   0.96% (VDD), 0.90% (VSS)      P12g sign-off
==================================================  =====  ============================  ==============================

The top's figure is static, with ideal supplies over its 61 pin shapes
on M7 for each rail, from sign-off's run on P12g. P12 read the same
figures, with the worst for VDD at a cell at (35.5, 163.4) um beside the
SRAM column and for VSS at tile 6. The figure counts each tile at its
own run's power and the SRAMs at what their views state, so it is an
estimate.

7. Test
=======

Every flip-flop is a scan flip-flop, and every clock gate takes
``scan_en`` on its test enable. The block has the two modes below.

=========  ==============  ============  ==========================
Mode       ``scan_en``     Clocks        Use
=========  ==============  ============  ==========================
``func``   0               0.941 ns,     operation
                           1.882 ns
``shift``  1               5.0 ns each   scan shift at 200 MHz
=========  ==============  ============  ==========================

``scan_en`` must be held at 0 in functional operation. Sign-off's
functional mode sets it to 0, and no mode times a change of it at the
core clock, so the chip must let it settle before the next clock edge
after it changes. Only sign-off's shift mode holds ``scan_en`` at 1.
The flow's constraints leave it free, because OpenSTA passes no clock
edge through an ASAP7 clock gate whose test enable is held at 1, and
the hold of gated registers in shift mode would then go unrepaired.

The scan ports are ``scan_en``, ``scan_in[16:0]`` and
``scan_out[16:0]``. Chains 0 to 15 are on ``clk``. Each enters a tile
at its port, holds two tile chains and then a share of the top's
``clk`` flip-flops. Chain 16 holds the ``aclk``
flip-flops alone. The scan flip-flop has only an inverted output, so a
chain of odd length returns its input inverted. The chain lengths below
were traced by ``make top-scan-shift`` on the final database of run
P12g with tile T7, which shifted a pattern through all 17 chains
without a mismatch or an unknown bit.

=====================================  ==========  ========
Chain                                  Length      Inverts
=====================================  ==========  ========
tile chains 0, 1, 2                    879         yes
tile chain 3                           880         no
top chains 0, 2, 4, 8, 10, 12, 14      2,148       no
top chains 1, 3, 5, 7, 9, 11, 13, 15   2,149       yes
top chain 6                            2,135       yes
top chain 16                           1,758       no
=====================================  ==========  ========

Each top chain from 0 to 15 holds two tile chains and 377 to 390 of the
top's ``clk`` flip-flops. The top's lengths change from build to build,
because the flip-flops added by fanout cloning differ, so the chip's
test program must take them from the build it receives.

8. Power and chip totals
========================

Tile run T7 uses 25.41 mW at TT on the tile testbench's workload, from
its sign-off. The block, run P12g, uses 277.6 mW at TT on the top's
workload, from its sign-off, each tile counted at its own run's
25.41 mW. The SRAMs have a typical view only, so the figure is an
estimate.

The chip carries eight copies. The figures of one block and of eight
are listed below.

===============================  =====================  =====================  ======================
Figure                           One block              Eight blocks           Source
===============================  =====================  =====================  ======================
Die area                         214,172 um2            1,713,376 um2          frozen outline
Keep-out area                    21,422 um2             171,377 um2            frozen outline
Tiles, SRAMs                     8, 4                   64, 32                 .
Signal pins                      1,171                  9,368                  section 5.2
Scan chains                      17                     136                    section 7
Tile power, TT                   203.3 mW               1,626.1 mW             T7, eight per block
Block power, TT                  277.6 mW               2,220.7 mW             P12g sign-off
SRAM power for IR                20 mW                  160 mW                 specification's value
===============================  =====================  =====================  ======================

9. Runs and open figures
========================

The figures in these notes come from the runs below.

=====  ========  =====  ==============================  ==================================================
Run    Commit    Level  Stage reached                   Figures used here
=====  ========  =====  ==============================  ==================================================
T7     aa0c54e   tile   GDS, SIGNOFF PASS               tile outline, chain lengths, IR drop, power,
                                                        insertion delay of its timing view
P12    8c3d47f   top    GDS, sign-off fails             register means, tile balance and SRAM lead after
                                                        the tree and the global route (P12g's stages)
P12g   a487369   top    GDS, SIGNOFF PASS               register means and ``aclk`` on sign-off's
                                                        extraction, port paths, keep-out check, chain
                                                        lengths, IR drop, power, hand-off views
=====  ========  =====  ==============================  ==================================================

P12g was signed off at ``4ab78aa`` with tile T7 (*Top level clock tree
and routing*, section 12.8). Every timing figure of the top that
involves the SRAMs, and the SRAM lead's bounds, rest on the SRAM's
typical view and are estimates. The tile offset and the SRAM lead have
not been measured on a final extraction.
