.. ======================================================================
.. floorplan.rst : Anticline-PTC floorplan and clocking
.. ======================================================================

======================================
Anticline-PTC floorplan and clocking
======================================

1. Floorplan
============

The block is laid out from west to east in the order of its data flow.
Samples enter on the west edge into the west block, which holds the
delay buffer SRAMs, the input stage, the feeder and the register file.
The eight tiles stand in two rows of four with the spine between them,
and every tile has its pins on the edge that faces the spine. The spine
carries the window bus, the tile outputs and the gradients east, and the
coefficients and the weighted phasor west. The east block lies under the
keep-out. It holds the tone tracker, the coefficient generator, the
weighted phasor, the LMS update and the output stage, and it drives
``dout`` on the east edge.

::

                  AXI
      y (um)      |
      289.44  +----------+-------+-------+-------+-------+---+------------+
              | register | T4    | T5    | T6    | T7    |   |            |
              | file     | MX    | MX    | MX    | MX    |   |  keep-out  |
              |          |       |       |       |       |   |            |
      179.28  |          +-------+-------+-------+-------+---+------------|
     din ---> | SRAM     |  spine                            |            |
      110.16  | column,  +-------+-------+-------+-------+   | east block | ---> dout
              | input,   | T0    | T1    | T2    | T3    |   |            |
              | feeder   |       |       |       |       |   |            |
        0.00  +----------+-------+-------+-------+-------+---+------------+
              0       79.056             |         416.448 426.762  578.880
                                         clk, aclk (x = 247.752)

Coordinates are in um from the southwest corner of the die. Tile ``t``
is instance ``u_tile_t``, and column ``c`` holds tiles ``c`` and
``c + 4``. The main dimensions are listed below.

===========================  ======================  =======
Item                         Size (um)               Section
===========================  ======================  =======
Die, W by H                  578.880 by 289.440      4
Tile                         76.896 by 110.160       2
Spine height                 69.120                  3
Channel between tiles        9.936                   4
West block  width             79.056                  4
East block                   152.118 by 179.280      4
Keep-out                     152.118 by 110.160      4
===========================  ======================  =======

The sizes are produced by ``scripts/floorplan_numbers.py``, which reads
the port tables of *Anticline-PTC interface* (sections 1 and 2). It must
be run again whenever a port width or the tile area changes, and the
quoted output below is from its run on the current documents.

2. Tile outline
===============

The tile is sized for 58% utilization on the final placed tile. The
area is therefore counted after scan insertion, clock tree synthesis and
repair, which add 8 to 24% to the synthesized area on this kit. Until
the first tile synthesis gives a figure, the first estimate is used:
3,900 um2 after synthesis for about 30,000 cells, grown by 25% to
4,900 um2. This figure is to be replaced by the measured area, and the
outline is then derived again from the first routed tile and fixed at
RTL freeze.

::

  Tile
    cell area (estimate)           4900.0 um2
    outline area at 58%            8448.3 um2
    height                         110.16 um  (408 rows)
    width                          76.896 um
    utilization                     57.85 %
    signal pins                       343
    pin pitch on spine edge         0.224 um

The height is 408 rows of 0.27 um. An even row count keeps the VDD and
VSS rails of the MX copies in step with the top's rows. The width is
rounded up to a multiple of 0.432 um (eight placement sites, nine M5
tracks), and the channels and the west block follow the same grid, so
that every tile origin lies on both grids.

3. Spine
========

3.1 Tracks
----------

Tiles block M1 to M6, and the top uses only M7 over a tile, which runs
north-south. Every east-west signal of the top therefore crosses each
cut between tile columns inside the spine. The spine routes east-west on
M4 (48 nm pitch) and M6 (64 nm pitch). M2 is left to cell pins, and M3
and M5 carry the short stubs into the tile pins. The top's M6 supply
straps are taken as in the kit's stock grid, a VDD and VSS pair of
0.288 um straps every 5.4 um, which blocks 12 of every 84 M6 tracks. At
half use this leaves 17.1 tracks per um, and the spine is sized at 17.

::

  Tracks
    M4 tracks per um                20.83
    M6 tracks per um                15.62
    M6 tracks lost to straps        12 of 84.4
    M6 tracks per um, free          13.40
    usable at half use              17.12
    used for sizing                 17

3.2 Signal count
----------------

Signals are counted at five cuts, from the west block's edge (W|0)
through the three cuts between columns to the east block's edge (3|E).
The tile port widths are those of *Anticline-PTC interface*, section 2,
at ``NTAPS`` = 4. The rules are:

* The window bus is shared. Tile ``t`` takes samples ``4t`` to ``4t+6``
  of the 35-sample window, so a cut carries every sample that a tile
  east of it still needs, and ``win_valid``.
* The configuration bus (``cfg_we``, ``cfg_apply``, ``cfg_addr``,
  ``cfg_data``) and the tiles' ``rst_n`` run east from the west block to
  the last column. A second reset line carries the core reset on to the
  east block.
* ``coef`` and ``phasor`` run west from the east block as one net per
  bit. Each of their registers drives eight tile pins, below the cloning
  limit of 24, so no copy is counted.
* Each tile's ``out_valid``, ``out_data``, ``grad_valid`` and ``grad``
  (112 bits) run east to the east block. The LMS takes all eight
  gradients on one edge, so no partial sum is formed in the spine.
* The top's own signals between the west and east blocks are counted
  from the specification, because the top RTL is not yet written. They
  are the tracker taps (samples 0 and 16 with their valid bit, 33), the
  running fields used in the east block (``STEP``, ``KP``, ``KI``,
  ``TAU_GAIN``, ``TRACK_EN``, ``LMS_EN``, ``LMS_STEP`` and ``D``, 63)
  and the ``WEIGHT`` and ``INTEGRAL`` readback (56).
* Scan takes 17, for ``scan_en`` and one top segment of each of chains
  0 to 15. ``clk`` is routed by the tree, ``tile_id`` is tied beside
  each tile, and the tile scan pins are reached through the channels,
  so none of these is counted.

The count at each cut is given below.

=============================  ======  ======  ======  ======  ======
Group                          W|0     0|1     1|2     2|3     3|E
=============================  ======  ======  ======  ======  ======
Window (east)                  561     481     353     225     0
Configuration (east)           32      32      32      32      0
Resets (east)                  2       2       2       2       1
Coefficients, phasor (west)    0       72      72      72      72
Tile outputs (east)            0       224     448     672     896
Tracker taps (east)            33      33      33      33      33
Running fields (east)          63      63      63      63      63
Readback (west)                56      56      56      56      56
Scan                           17      17      17      17      17
Total                          764     980     1076    1172    1138
=============================  ======  ======  ======  ======  ======

The busiest cut lies between columns 2 and 3, where three columns of
outputs have joined a window bus that still serves column 3.

::

  busiest cut                      1172  (2|3)
  spine height needed             68.94 um
  spine height                    69.12 um  (256 rows)

The spine is 69.12 um high. The top's first global route with placed
tile abstracts must confirm it, with no overflow at cut 2|3 or at the
spine's east end, before the outline is frozen.

4. Die, keep-out and blocks
===========================

The die height is set by the two tile rows and the spine, and the 2:1
outline then fixes the width. The keep-out is the northeast corner
rectangle whose south edge is the spine's north edge. Its height is
therefore the tile height ``h``, and a width of ``WH/(10h)`` makes it a
tenth of the die. The width is rounded up to the placement site grid.
With this shape the whole height of the spine opens into the east block.

::

  Die and keep-out
    H = 2h + s                     289.44 um
    W = 2H                         578.88 um
    die area                       167551 um2
    keep-out width WH/(10h)       152.098 um
    keep-out width on site grid   152.118 um
    keep-out x                    426.762 .. 578.880 um
    keep-out y                    179.280 .. 289.440 um
    keep-out share of die          10.001 %

The tile field is placed with channels of 9.936 um (23 steps of the
0.432 um grid, within the 10 um limit) and at least one channel's width
clear of the east block and the keep-out. The west block takes the width
that is left.

::

  Tile field and blocks
    channel                         9.936 um
    tile field width              337.392 um
    west block width               79.056 um
    logic strip beside SRAMs       45.806 um
    gap, field to east block       10.314 um
    feeder run to column 3          298.9 um
    broadcast run to column 0       309.3 um

The regions of the die are listed below.

============  ==================  ==================  ==============================================
Region        x (um)              y (um)              Contents
============  ==================  ==================  ==============================================
West block    0 to 79.056         0 to 289.440        SRAMs, input stage, delay buffer control,
                                                      feeder, reset registers, register file at the
                                                      north end
South row     79.056 to 416.448   0 to 110.160        tiles 0 to 3
Spine         79.056 to 426.762   110.160 to 179.280  buses between the blocks and the tiles,
                                                      repeaters, the spine reset register
North row     79.056 to 416.448   179.280 to 289.440  tiles 4 to 7, mirrored MX
East block    426.762 to 578.880  0 to 179.280        tracker, coefficient generator, weighted
                                                      phasor, LMS update, output stage
Keep-out      426.762 to 578.880  179.280 to 289.440  nothing
============  ==================  ==================  ==============================================

The tiles are placed as follows. The origin is the southwest corner of
the placed outline.

==============  ===========  ========  ========
Instance        Orientation  x (um)    y (um)
==============  ===========  ========  ========
``u_tile_0``    R0           79.056    0.000
``u_tile_1``    R0           165.888   0.000
``u_tile_2``    R0           252.720   0.000
``u_tile_3``    R0           339.552   0.000
``u_tile_4``    MX           79.056    179.280
``u_tile_5``    MX           165.888   179.280
``u_tile_6``    MX           252.720   179.280
``u_tile_7``    MX           339.552   179.280
==============  ===========  ========  ========

The west block is 79.056 um wide. It holds the SRAM column (33.25 um)
and a 45.8 um strip for the input stage, the feeder and the fan-out of
the SRAM pins. Outside the tiles, the SRAMs and the keep-out, 76,802 um2
are left for the top's own cells, against about 2,940 um2 of cells by
the first estimate (18,000 cells at the tile's area per cell, grown by
25%). The top's area is not capped, and the surplus follows from the
outline rather than from the logic.

The longest one-cycle runs along the spine are 299 um from the west
block to the centre of column 3 (window bus) and 309 um from the east
block to the centre of column 0 (coefficients and phasor). Both lie
within the 350 um for which the tile port budgets of 0.60 ns were set.

5. SRAMs
========

The four ``fakeram7_64x256`` macros (33.25 by 46.8 um) stand abutted in
one column against the west edge. The kit's LEF puts all their signal
pins on the left edge on M4, so they are placed MY to face their pins
east towards the logic. The column is centred on the spine's centre line
(y = 144.72 um), which gives the read data the shortest run to the
feeder at the spine's west end. ``din`` crosses the macros on M6, above
their M1 to M4 obstruction. Which macro holds which bank and half is
free.

========  ===========  ========  ========
Macro     Orientation  x (um)    y (um)
========  ===========  ========  ========
SRAM 0    MY           0.000     51.030
SRAM 1    MY           0.000     97.830
SRAM 2    MY           0.000     144.630
SRAM 3    MY           0.000     191.430
========  ===========  ========  ========

The column ends at y = 238.23 um, and the register file is placed in the
51 um above it, under the AXI pins.

6. Pins
=======

6.1 Top level
-------------

The top's pins are listed below by edge. Within each bus, bit 0 is at
the south end of a west or east edge and at the west end of a north or
south edge. On the east edge this puts samples 0 to 15, which come from
the south row, nearest that row.

=======  ======================================  =====  =====  ========================  ==========
Edge     Ports                                   Pins   Layer  Span (um)                 Pitch (um)
=======  ======================================  =====  =====  ========================  ==========
West     ``din_valid``, ``din``                  513    M6     y = 0 to 289.440          0.564
East     ``dout_valid``, ``dout``                513    M6     y = 0 to 179.280          0.349
North    ``s_axi_*`` except ``s_axi_aresetn``    106    M5     x = 0 to 79.056           0.746
South    clocks, resets, scan                    39     M5     groups below              .
=======  ======================================  =====  =====  ========================  ==========

The south edge is shared among the groups below. Each group sits at the
foot of the channel or block that its signals climb.

===========  ===================  ==========================  ===================================================
Foot of      x (um)               Chains or signals           Ports
===========  ===================  ==========================  ===================================================
West block   0 to 79.056          resets, chain 16            ``rst_n``, ``s_axi_aresetn``, ``scan_in[16]``,
                                                              ``scan_out[16]``
Channel 0|1  155.952 to 165.888   chains 0 to 3, 8 to 11      ``scan_in``, ``scan_out`` of those chains
Channel 1|2  242.784 to 252.720   clocks, scan enable         ``clk``, ``aclk``, ``scan_en``
Channel 2|3  329.616 to 339.552   chains 4 to 7, 12 to 15     ``scan_in``, ``scan_out`` of those chains
===========  ===================  ==========================  ===================================================

Channel 0|1 is the channel between columns 0 and 1, at cut 0|1 of the
spine, and likewise for the others.

6.2 Tile
--------

The tile's 343 signal pins lie on its spine-facing edge (the north edge
as drawn) on M5, about 0.224 um apart. They are grouped in data-flow
order: the window, the configuration bus and ``rst_n`` at the west end,
``clk`` and the scan pins at the centre, and ``coef``, ``phasor``, the
outputs and the gradient at the east end. MX keeps the pins' x order, so
one pin order serves both rows. The tile's supply pins are its M6
straps.

7. Layers and power
===================

The layers are used as listed below. M8 and M9 belong to the chip.

======  ==========  ====================================  ==================================================
Layer   Direction   Tile                                  Top
======  ==========  ====================================  ==================================================
M1, M2  .           cells, rails                          cells, rails
M3      vertical    signals                               signals
M4      horizontal  signals                               spine signals, SRAM pins
M5      vertical    signals, supply straps, signal pins   signals, supply straps, north and south pins
M6      horizontal  signals, supply straps and pins       spine signals, supply straps, west and east pins
M7      vertical    none                                  the only top layer over a tile, supply straps and
                                                          pins over the die except the keep-out
======  ==========  ====================================  ==================================================

The top's M7 straps land on the tile's M6 supply pins, and its M5 straps
over the SRAM column land on the macros' M4 supply stripes. The
keep-out holds no cell and no routing or supply shape of the block on
any layer up to M7.

The static IR-drop limit of 3% per rail is shared out evenly between the
two levels, because their drops add. The tile is allowed 1.5% from its
M6 supply pins, and the top 1.5% from its M7 supply pins to every cell
and tile pin. Each SRAM is counted at 5 mW.

8. Clocks
=========

8.1 Core clock
--------------

``clk`` enters on the south edge at the foot of the channel between
columns 1 and 2 (x = 247.752 um). That channel is the centre line of the
tile field, so the tree reaches the eight tile clock pins with equal
arms. The middle of the die (x = 289.44 um) lies under tile 2, where the
top may not route below M7, so the pin stands 41.7 um west of it. The
trunk climbs the channel to the spine and branches west and east along
it to the west block, the tiles and the east block.

Each tile clock pin is reached earlier than the top's registers by the
tile's own insertion delay, taken from the tile's timing model, so that
the registers of both levels see the same mean arrival. The tile port
budgets of 0.60 ns count from that arrival. The insertion delay is to
be measured on the first routed tile.

8.2 SRAM clock
--------------

The SRAM clock pins are clocked 60 to 80 ps ahead of the registers that
drive them, because the kit's model asks for 50 ps of hold at every
pin. They are taken off the tree before clock tree synthesis and hung on
the register tree afterwards at a point that gives this lead. The lead
is bounded as shown below, with the SRAM's typical view (218 ps read,
50 ps setup and hold, read derated by 10% to 240 ps), 28 ps and 8 ps of
uncertainty, and the scan flip-flop's 90 ps clock-to-output and 30 ps
setup. These are estimates, since the SRAM has a typical view only.

::

  hold at an SRAM input    50 + 8 - lead              <= 0 ps for a lead of 58 ps or more
  write data, lead 80 ps   941 - 80 - 50 - 28 - 90     = 693 ps for wire and buffers
  read data, lead 60 ps    941 + 60 - 240 - 30 - 28    = 703 ps for bank select and wire

8.3 AXI clock
-------------

``aclk`` (1,882 ps) rises with every second rise of ``clk`` and comes
from the same source. It enters beside ``clk`` and follows the same
channel and spine route to the west block and on to the register file
at its north end. Its tree is balanced to the ``clk`` tree at the
register file's boundary, because the paths between the two clocks are
ordinary one-period paths of ``clk`` with no synchronizer, and no clock
group or false path is set between them.

9. Scan
=======

Every flip-flop is a scan flip-flop (``SDFHx1``), and every clock gate
takes ``scan_en`` on its test enable. Each tile has four chains
(``scan_in[3:0]``, ``scan_out[3:0]``). The top's 17 chains are listed
below.

=========  ====================================  =======================================================
Chain j    Ports                                 Contents, in shift order
=========  ====================================  =======================================================
0 to 15    ``scan_in[j]``, ``scan_out[j]``       tile ``j/2`` chain ``2(j mod 2)``, then its chain
                                                 ``2(j mod 2) + 1``, then a share of the top's ``clk``
                                                 flip-flops
16         ``scan_in[16]``, ``scan_out[16]``     the top's ``aclk`` flip-flops alone
=========  ====================================  =======================================================

The top's ``clk`` flip-flops are shared evenly among chains 0 to 15 and
stitched by placed location, each share near its chain's tile. No chain
mixes the two clocks. Shift mode runs both clocks at 5.0 ns with
``scan_en`` at 1.

The scan flip-flop has only an inverted output, and the stitching adds
no inverter, so a chain of odd length returns its input inverted. The
table below gives the lengths that the scan shift simulation traced on
the placed and routed databases (``scripts/scan_shift.sh``).

==============================  ==========  ========
Chain                           Length      Inverts
==============================  ==========  ========
tile chains 0, 1, 2             862         no
tile chain 3                    863         yes
top chains 0, 2, 4, ..., 14     2,100       no
top chains 1, 3, 5, 9 to 15     2,101       yes
top chain 7                     2,095       yes
top chain 16                    925         yes
==============================  ==========  ========

10. Estimates
=============

The figures below are estimates or assumptions that later runs replace.
When one changes, the script is run again and this document updated.

=================================  ==================  ===============================  ================================
Figure                             Value used          Basis                            Replaced by
=================================  ==================  ===============================  ================================
Tile cell area after repair        4,900 um2           first estimate                   first routed tile
Top cell area                      2,940 um2           18,000 cells, estimated          top synthesis
Top signals across each cut        169                 counted from the specification   ports of the top RTL
M6 straps in the spine             0.288 um pair,      kit's stock grid                 top power grid
                                   5.4 um pitch
Tile clock insertion delay         .                   tile timing model                first routed tile
SRAM timing                        typical view,       kit's SRAM Liberty               none, stays an estimate
                                   10% derate
=================================  ==================  ===============================  ================================

The outline is derived again from the first routed tile and the top's
first global route, and it is fixed at RTL freeze.
