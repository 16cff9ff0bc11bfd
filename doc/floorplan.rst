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

The outline below is the frozen one, derived at ``NTAPS`` = 3 from the
first routed tile. Coordinates are in um from the southwest corner of
the die.

::

                  AXI
      y (um)      |
      327.24  +----------+-------+-------+-------+-------+---+------------+
              | register | T4    | T5    | T6    | T7    |   |            |
              | file     | MX    | MX    | MX    | MX    |   |  keep-out  |
              |          |       |       |       |       |   |            |
      197.64  |          +-------+-------+-------+-------+---+------------|
     din ---> | SRAM     |  spine                            |            |
      129.60  | column,  +-------+-------+-------+-------+   | east block | ---> dout
              | input,   | T0    | T1    | T2    | T3    |   |            |
              | feeder   |       |       |       |       |   |            |
        0.00  +----------+-------+-------+-------+-------+---+------------+
              0       82.944             |         479.088 489.186  654.480
                                         clk, aclk (x = 281.016)

Tile ``t`` is instance ``u_tile_t``, and column ``c`` holds tiles ``c``
and ``c + 4``. The main dimensions are listed below.

===========================  ======================  =======
Item                         Size (um)               Section
===========================  ======================  =======
Die, W by H                  654.480 by 327.240      4.1
Tile outline                 91.584 by 129.600       2.3
Tile core                    89.424 by 127.440       2.3
Spine height                 68.040                  3.3
Channel between tiles        9.936                   4.2
West block width             82.944                  2.3
East block                   165.294 by 197.640      4.2
Keep-out                     165.294 by 129.600      4.1
===========================  ======================  =======

The sizes are produced by ``scripts/floorplan_numbers.py``. It reads the
port tables of *Anticline-PTC interface* (sections 1 and 2), checks the
tile port widths against the tile RTL, counts the top's nets between the
west and east blocks from the top RTL, and takes the measured cell areas
of section 2.1 as inputs. It must be run again whenever a port width,
the top's block structure or a measured area changes. The output quoted
below is from its run on the current documents and RTL.

2. Tile outline
===============

2.1 Measured cell area
----------------------

The tile is sized for 58% utilization on the final tile. The area is
therefore taken from the first routed tile, after scan insertion, clock
tree synthesis, repair and hold fixing. That tile was built from the
current RTL at ``NTAPS`` = 3 on an outline of 92.934 by 132.300 um, which
the flow had sized from the synthesized area (section 4.4).

The areas were summed over the instances of the tile's final database
by cell master. Fillers, tap cells (``TAPCELL``, also used as endcaps)
and decaps are left out. Everything else is counted, which includes the
logic, the clock gates, the clock tree buffers and the repair and hold
buffers. The instances of the final database are listed below by class.

==========================  =========  ===========
Class                       Instances  Area (um2)
==========================  =========  ===========
Standard cells, counted     49,916     6,368.8
Tap cells and endcaps       1,690      49.3
Decaps                      26,728     4,863.2
Fillers                     25,525     532.0
==========================  =========  ===========

The core of that tile is 90.774 by 130.140 um (11,813.3 um2), inside a
margin of 1.08 um. The counted cells fill 53.91% of it, or 54.33% with
the tap cells. The growth of the counted area through the flow is shown
below against the synthesized netlist.

==========================  ===========  ======
Stage                       Area (um2)   Growth
==========================  ===========  ======
Synthesis                   5,461.1      .
Detailed placement          6,111.8      11.9%
Clock tree synthesis        6,315.0      15.6%
Routed and repaired         6,368.8      16.6%
==========================  ===========  ======

The flow sized that core for 58% of the synthesized area grown by 25%,
so the routed tile came out 4.1 points below the target.

2.2 Frozen tile
---------------

The core is sized at 58% of the routed cell area. Its width is a
multiple of 0.432 um (eight placement sites, nine M5 tracks), and the
channels and the west block follow the same grid, so that every tile
origin lies on both grids. Its height is an even number of 0.27 um rows,
which keeps the VDD and VSS rails of the MX copies in step with the
top's rows. The 1.08 um margin is four rows and five grid steps, so the
outline stays on both grids.

The shape is chosen from the spine. A wider tile gives a shorter die but
longer runs along the spine, and the tile port budgets of 0.60 ns were
set for runs of at most 350 um (section 4.3). The core is therefore the
widest one on the grid whose outline fits the die of section 4 with both
spine runs within 350 um. A core more than twice as tall as it is wide
is refused, and so is an area for which no width fits.

::

  Tile
    routed cell area               6368.8 um2
    core area at 58%              10980.6 um2
    core width                     86.400 um  (200 grid steps)
    core height                    127.44 um  (472 rows)
    core aspect                     1.475
    utilization                     57.84 %
    outline, margin 1.08 um        88.560 x 129.600 um  (480 rows)
    signal pins                       317
    pin pitch on spine edge         0.279 um

With the tap cells counted, the routed cells would fill 58.29% of the
frozen core. The next core width on the grid (86.832 um) keeps the
utilization at 57.80% but puts the broadcast run at 351.4 um, beyond the
350 um reach.

Tile run T6, built on this outline, came out at 60.1% with its tap
cells. Mapping the register arrays to flip-flops before synthesis and a
10% slew margin in repair had added 3.2% of cell area (6,573.9 um2). At
that area the same rules give a core of 85.968 by 132.30 um (88.128 by
134.460 um outline) and a die of 673.92 by 336.96 um, which would leave
the frozen outline. The tile is therefore widened on the frozen die
instead (section 2.3).

2.3 Tile widened on the frozen die
----------------------------------

The die's height is two tile rows and the spine, so the frozen die fixes
the tile's 472 rows but not its width. The wider tile takes its width
from the west block, whose logic strip beside the SRAMs narrows from
61.8 to 49.7 um. The core width is the grid width nearest to 58% of run
T6's cell area with the tap cells, which the floorplan check counts.

::

  Tile widened on the frozen die (run T6 area)
    cell area with tap cells       6623.2 um2
    utilization on frozen core      60.15 %
    core width for 58%             89.605 um
    core width on grid             89.424 um  (207 grid steps)
    utilization                     58.12 %
    outline                        91.584 x 129.600 um
    die                           654.480 x 327.240 um
    channel                         9.936 um
    west block width               82.944 um
    logic strip beside SRAMs       49.694 um
    gap, field to east block       10.098 um
    column 0 x                     82.944 .. 174.528 um
    column 1 x                    184.464 .. 276.048 um
    column 2 x                    285.984 .. 377.568 um
    column 3 x                    387.504 .. 479.088 um
    clk channel centre x          281.016 um
    feeder run to column 3          350.4 um
    broadcast run to column 0       360.5 um
    broadcast run to column 1       258.9 um
    pin pitch on spine edge         0.289 um

The die, the keep-out, the spine and the channels keep their frozen
sizes. The feeder run to column 3 exceeds the 350 um reach of section
4.3 by 0.4 um and the broadcast run from the east block's edge to
column 0 by 10.5 um. The broadcast run counts from the east block's
edge, while the coefficient generator and the weighted phasor are
placed by the data flow (section 4.5), so the top's timing of the
``coef`` and ``phasor`` paths into tiles 0 and 4 decides whether the
tile port budgets still hold. The builds from run T7 and P7 on use this
tile. Sections 4.2 and 4.3 keep the derivation of the frozen tile, and
the placed positions below follow this section.

3. Spine
========

3.1 Tracks
----------

Tiles block M1 to M6, and the top uses only M7 over a tile, which runs
north-south. Every east-west signal of the top therefore crosses each
cut between tile columns inside the spine. The spine routes east-west on
M4 (48 nm pitch) and M6 (64 nm pitch). M2 is left to cell pins, and M3
and M5 carry the short stubs into the tile pins. The top's power grid
has a VDD and VSS pair of 0.288 um M6 straps every 5.4 um, which blocks
12 of every 84 M6 tracks. At half use this leaves 17.1 tracks per um,
and the spine is sized at 17.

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
at ``NTAPS`` = 3, and they match the tile RTL. The rules are:

* The window bus is shared. Tile ``t`` takes samples ``4t`` to ``4t+5``
  of the 34-sample window, so a cut carries every sample that a tile
  east of it still needs, and ``win_valid``.
* The configuration bus (``cfg_we``, ``cfg_apply``, ``cfg_addr``,
  ``cfg_data``) and the tiles' ``rst_n`` run east from the west block to
  the last column.
* ``coef`` and ``phasor`` run west from the east block as one net per
  bit. Each of their registers drives eight tile pins, below the cloning
  limit of 24, so no copy is counted.
* Each tile's ``out_valid``, ``out_data``, ``grad_valid`` and ``grad``
  (112 bits) run east to the east block. The LMS takes all eight
  gradients on one edge, so no partial sum is formed in the spine.
* The top's own nets between the blocks are taken from the top RTL. A
  net counts when it connects an instance of the west block
  (``u_reset``, ``u_input_stage``, ``u_delay_buffer``, ``u_feeder``,
  ``u_regfile``, ``u_cfg_bus``, ``u_config``) with one of the east block
  (``u_tracker``, ``u_coef_gen``, ``u_phasor``, ``u_lms``,
  ``u_output_stage``), and only the bits that both sides connect are
  counted. ``clk`` and ``scan_en`` are left to their own rules.
* Scan takes 17, for ``scan_en`` and one top segment of each of chains
  0 to 15. ``clk`` is routed by the tree, ``tile_id`` is tied beside
  each tile, and the tile scan pins are reached through the channels,
  so none of these is counted.

The top's nets between the blocks are listed below.

======================  ====  ==========================================================
Group                   Bits  Nets (bits)
======================  ====  ==========================================================
Tracker taps (east)     33    ``in_data`` (32, samples 0 and 16), ``in_valid`` (1)
Running fields (east)   88    ``run_nco_step`` (24), ``run_tap_step`` (24),
                              ``run_tau_gain`` (16), ``run_phase_delay`` (7),
                              ``run_kp`` (5), ``run_ki`` (5), ``run_lms_step`` (4),
                              ``run_track_loop``, ``run_track_tau``, ``run_lms_en`` (1 each)
Readback (west)         56    ``weight`` (32), ``integral`` (24)
Core reset (east)       1     ``rst_core_n``
======================  ====  ==========================================================

The count at each cut is given below.

=============================  ======  ======  ======  ======  ======
Group                          W|0     0|1     1|2     2|3     3|E
=============================  ======  ======  ======  ======  ======
Window (east)                  545     449     321     193     0
Configuration (east)           32      32      32      32      0
Resets (east)                  2       2       2       2       1
Coefficients, phasor (west)    0       62      62      62      62
Tile outputs (east)            0       224     448     672     896
Tracker taps (east)            33      33      33      33      33
Running fields (east)          88      88      88      88      88
Readback (west)                56      56      56      56      56
Scan                           17      17      17      17      17
Total                          773     963     1059    1155    1153
=============================  ======  ======  ======  ======  ======

The busiest cut lies between columns 2 and 3, where three columns of
outputs have joined a window bus that still serves column 3. The spine's
east end carries almost as many, because every tile output and gradient
arrives there.

3.3 Height
----------

The spine height is the busiest cut's count over 17 tracks per um,
rounded up to a pair of rows.

::

    busiest cut                      1155  (2|3)
    spine height needed             67.94 um
    spine height                    68.04 um  (252 rows)

The spine is 68.04 um high, 1.08 um lower than the 69.12 um of the
current build. The top's global route on the frozen outline must show no
overflow at cut 2|3 or at the spine's east end.

4. Die, keep-out and blocks
===========================

4.1 Die and keep-out
--------------------

The die height is set by the two tile rows and the spine, and the 2:1
outline then fixes the width. The keep-out is the northeast corner
rectangle whose south edge is the spine's north edge. Its height is
therefore the tile height ``h``, and a width of ``WH/(10h)`` makes it a
tenth of the die. The width is rounded up to the placement site grid.
With this shape the whole height of the spine opens into the east block.

::

  Die and keep-out
    H = 2h + s                     327.24 um
    W = 2H                         654.48 um
    die area                       214172 um2
    keep-out width WH/(10h)       165.256 um
    keep-out width on site grid   165.294 um
    keep-out x                    489.186 .. 654.480 um
    keep-out y                    197.640 .. 327.240 um
    keep-out share of die          10.002 %

The frozen die is 654.480 by 327.240 um. The keep-out covers x = 489.186
to 654.480 um and y = 197.640 to 327.240 um.

4.2 Tile field and blocks
-------------------------

The column pitch is the tile width plus the channel limit, rounded down
to the 0.432 um grid, which leaves channels of 9.936 um. The tile field
keeps at least one channel's width clear of the east block and the
keep-out, and the west block takes the width that is left.

::

  Tile field and blocks
    channel                         9.936 um
    tile field width              384.048 um
    west block width               95.040 um
    logic strip beside SRAMs       61.790 um
    gap, field to east block       10.098 um
    column 0 x                     95.040 .. 183.600 um
    column 1 x                    193.536 .. 282.096 um
    column 2 x                    292.032 .. 380.592 um
    column 3 x                    390.528 .. 479.088 um
    south row y                     0.000 .. 129.600 um
    spine y                       129.600 .. 197.640 um
    north row y (MX)              197.640 .. 327.240 um
    east block                    165.294 x 197.640 um
    clk channel centre x          287.064 um  (die middle 327.240)
    feeder run to column 3          339.8 um
    broadcast run to column 0       349.9 um

The regions of the die are listed below, with the widened tile of
section 2.3.

============  ==================  ==================  ==============================================
Region        x (um)              y (um)              Contents
============  ==================  ==================  ==============================================
West block    0 to 82.944         0 to 327.240        SRAMs, input stage, delay buffer control,
                                                      feeder, reset registers, register file at the
                                                      north end
South row     82.944 to 479.088   0 to 129.600        tiles 0 to 3
Spine         82.944 to 489.186   129.600 to 197.640  buses between the blocks and the tiles,
                                                      repeaters, the spine reset register
North row     82.944 to 479.088   197.640 to 327.240  tiles 4 to 7, mirrored MX
East block    489.186 to 654.480  0 to 197.640        tracker, coefficient generator, weighted
                                                      phasor, LMS update, output stage
Keep-out      489.186 to 654.480  197.640 to 327.240  nothing
============  ==================  ==================  ==============================================

The tiles are placed as follows, on the widened tile of section 2.3.
The origin is the southwest corner of the placed outline.

==============  ===========  ========  ========
Instance        Orientation  x (um)    y (um)
==============  ===========  ========  ========
``u_tile_0``    R0           82.944    0.000
``u_tile_1``    R0           184.464   0.000
``u_tile_2``    R0           285.984   0.000
``u_tile_3``    R0           387.504   0.000
``u_tile_4``    MX           82.944    197.640
``u_tile_5``    MX           184.464   197.640
``u_tile_6``    MX           285.984   197.640
``u_tile_7``    MX           387.504   197.640
==============  ===========  ========  ========

The west block of the frozen tile is 95.040 um wide (82.944 um with the
widened tile). It holds the SRAM column (33.25 um) and a 61.8 um strip
(49.7 um) for the input stage, the feeder and the fan-out of
the SRAM pins. The areas outside the tiles, the SRAMs and the keep-out
are compared below with the top's own cells of the current build after
detailed placement. The top's area is not capped, so the surplus follows
from the outline rather than from the logic.

::

  Areas
    tiles                           91819 um2
    SRAMs                            6224 um2
    keep-out                        21422 um2
    left for the top's cells        94707 um2
    top cells, placed                7341 um2

4.3 Spine runs
--------------

The longest one-cycle runs along the spine are 339.8 um from the west
block to the centre of column 3 (window bus) and 349.9 um from the east
block to the centre of column 0 (coefficients and phasor). Both lie
within the 350 um for which the tile port budgets of 0.60 ns were set.
The broadcast run is the one that fixes the tile width in section 2.2.

4.4 Die as built
----------------

The current build sized the tile core from the synthesized area, grown
by 25% and placed at 58% with a height of 1.43 times the width. The top
outline followed from that tile with a spine of 69.12 um. The script
derives the same die from the built tile, as shown below.

::

  As built (tile sized from synthesized area)
    tile                           92.934 x 132.300 um
    spine                           69.12 um
    die                           667.440 x 333.720 um
    keep-out                      168.372 x 132.300 um from x = 499.068
    channel                         9.882 um
    west block width               87.696 um
    feeder run to column 3          354.9 um
    broadcast run to column 0       364.9 um
    die area, frozen less built     -8566 um2

The frozen outline is compared with the build below.

===========================  =====================  =====================  ================
Item                         Frozen (um)            As built (um)          Change (um)
===========================  =====================  =====================  ================
Tile outline                 88.560 by 129.600      92.934 by 132.300      -4.374, -2.700
Tile core                    86.400 by 127.440      90.774 by 130.140      -4.374, -2.700
Tile utilization, routed     57.84%                 53.91%                 +3.93 points
Spine height                 68.040                 69.120                 -1.080
Channel                      9.936                  9.882                  +0.054
West block width             95.040                 87.696                 +7.344
Die                          654.480 by 327.240     667.440 by 333.720     -12.960, -6.480
Keep-out                     165.294 by 129.600     168.372 by 132.300     -3.078, -2.700
Broadcast run to column 0    349.9                  364.9                  -15.0
===========================  =====================  =====================  ================

The built die is 8,566 um2 larger than the frozen one, and both of its
spine runs exceed the 350 um reach. The next build takes the frozen
outline. The tile is then built on the 86.400 by 127.440 um core with a
1.08 um margin instead of being sized from its synthesized area, and the
top on a 68.04 um spine.

4.5 Unit placement
------------------

Synthesis flattens the top, so only its registers keep their unit's
name, and the logic between them is placed by wire length and timing.
The output stage's 513 registers drive ``dout`` and ``dout_valid``
directly (through an inverter where synthesis left one). Each is placed
before global placement in the row of its own pin, 2.16 um inside the
east core edge, and held there while the placer runs, so that the
output stage stands against the east edge beside its pins and the logic
ahead of it follows by the data flow. The registers are then released
for sizing and legalization. The pins are 0.385 um apart and the rows
0.27 um, so no two registers share a row.

The 62 coefficient and phasor registers drive every tile's broadcast
pins. Left free in run P7, they stood at the spine's west end beside the
tracker, about 300 um from column 3. From run P8 they are held in the
same way at the middle of the spine (x = 281 um, the centre line of the
tile field), in rows of eight around the spine's middle row, so that the
longest broadcast run is half the tile field. The coefficient
generator's and the phasor's logic follows them by the data flow.

The placer's inclusive regions were tried first, with the output stage
in the east block, the LMS update, the weighted phasor and the
coefficient generator in the middle of the spine, and the register file
under the AXI pins. With three regions the placer gave each region the
same area, read two of them as over full (GPL-0302) and diverged
(GPL-0305). With the output stage's region alone it diverged late in the
placement (GPL-0307). The other units therefore have no placement
constraint, and where the placer puts them is recorded for each run
with a picture of the placed top in which every unit has its own colour
(``scripts/floorplan_picture.tcl``).

5. SRAMs
========

The four ``fakeram7_64x256`` macros (33.25 by 46.8 um) stand in one
column against the west edge, 2.16 um apart. The kit's
LEF puts all their signal pins on the left edge on M4, the read data in
the lowest 12.3 um and the write data 19.5 to 31.8 um up, so every
macro is turned to face its pins east towards the logic. The column is
centred on the spine's centre line (y = 163.62 um), which gives the read
data the shortest run to the feeder at the spine's west end. ``din``
crosses the macros on M6, above their M1 to M4 obstruction.

The two SRAMs that hold one half of the sample word (SRAM 0 and 2, SRAM
1 and 3) share their write data, and the feeder's read mux takes one bit
from each, so they are stacked as a pair. The lower one is turned R180
and the upper one mirrored MY, so that the pair's read ports face each
other across the gap and each write port lies on the pair's outer side.
Stacked in name order and all MY, one pair's read mux stood on SRAM 1's
read port and the write data's hold buffers, and the detailed route left
173 markers in that window (run P11, *Top level clock tree and routing*, section 11.1).

========  ===========  ========  ========
Macro     Orientation  x (um)    y (um)
========  ===========  ========  ========
SRAM 0    R180         0.000     66.690
SRAM 2    MY           0.000     115.650
SRAM 1    R180         0.000     164.610
SRAM 3    MY           0.000     213.570
========  ===========  ========  ========

The column ends at y = 260.37 um, and the register file is placed in the
70 um above it, under the AXI pins.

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
West     ``din_valid``, ``din``                  513    M6     y = 0 to 327.240          0.638
East     ``dout_valid``, ``dout``                513    M6     y = 0 to 197.640          0.385
North    ``s_axi_*`` except ``s_axi_aresetn``    106    M5     x = 0 to 82.944           0.782
South    clocks, resets, scan                    39     M5     groups below              .
=======  ======================================  =====  =====  ========================  ==========

The south edge is shared among the groups below. Each group sits at the
foot of the channel or block that its signals climb.

===========  ===================  ==========================  ===================================================
Foot of      x (um)               Chains or signals           Ports
===========  ===================  ==========================  ===================================================
West block   0 to 82.944          resets, chain 16            ``rst_n``, ``s_axi_aresetn``, ``scan_in[16]``,
                                                              ``scan_out[16]``
Channel 0|1  174.528 to 184.464   chains 0 to 3, 8 to 11      ``scan_in``, ``scan_out`` of those chains
Channel 1|2  276.048 to 285.984   clocks, scan enable         ``clk``, ``aclk``, ``scan_en``
Channel 2|3  377.568 to 387.504   chains 4 to 7, 12 to 15     ``scan_in``, ``scan_out`` of those chains
===========  ===================  ==========================  ===================================================

Channel 0|1 is the channel between columns 0 and 1, at cut 0|1 of the
spine, and likewise for the others.

6.2 Tile
--------

The tile's 317 signal pins lie on its spine-facing edge (the north edge
as drawn) on M5, about 0.279 um apart. They are grouped in data-flow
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
columns 1 and 2 (x = 281.016 um). That channel is the centre line of the
tile field, so the tree reaches the eight tile clock pins with equal
arms. The middle of the die (x = 327.24 um) lies over tile 2, where the
top may not route below M7, so the pin stands 46.2 um west of it. The
trunk climbs the channel to the spine and branches west and east along
it to the west block, the tiles and the east block.

The top's clock is built by ``flow/ptc/clock_tree.tcl`` in the tree
stage, with the tile and SRAM clock pins taken off the net first.

1. Clock gates. A gate whose registers span more than 40 um, or number
   more than 48, is cloned by placed location. Its registers are split
   in halves across the wider side of their box until every group fits,
   and each group gets a copy of the gate at its centre with the same
   clock, enable and test enable. The output stage's gate, which drove
   513 registers along the 197 um column at the east edge, becomes 16
   gates of 32 registers. Run P8 made 77 clones of 13 gates.
2. Spine buffer. The port's wire climbs channel 1|2 to a BUFx12f in the
   middle of the spine, and every register and gate clock pin is moved
   onto its output. The stock builder then builds the register tree
   from that buffer, clustering the gates as it clusters registers
   (16 sinks within 40 um). Its default of four gates within 259 um put
   the gates' own clock arrival at 591 ps mean at SS, against 538 ps
   with the register clustering. A sink that the builder hangs more than
   60 um from the buffer that drives it (``CTS_SINK_REACH_UM``) is moved
   to the nearest leaf buffer of its own tree, one that drives the same
   kind of sink (registers or gates) under the same gate or port, and
   the buffers left without a load are removed
   (``flow/ptc/clock_reach.tcl``). In run P10 the builder had hung the
   reset synchronizer's first stage, beside the ``rst_n`` pin, on a
   cluster 185 um away behind three long-wire buffers, and the register
   missed hold at FF by 88.6 ps on the global route. A leaf of the
   ungated tree that drives a port register and arrives more than 30 ps
   after the register mean at SS (``TREE_LATE_BRANCH_PS``) has the chain
   of single-load buffers above it hung on the input of whichever
   ancestor brings it nearest the mean, and delay buffers then take up
   what it gained beyond 10 ps. Other leaves are left to timing repair,
   since a late capture register helps its setup. Moved on every leaf,
   the step also took six leaves about 60 ps forward, among them the
   tracker's ``loop_out``, ``nco_phase`` and ``integral`` registers, and
   setup after the tree was -117 ps at ``u_tracker.loop_out[16]`` (run
   P11: -43 ps). In run P11 the ``dout_valid`` register, the only ungated
   register at the southeast corner, hung on a branch that ran from the
   middle of the die through three long-wire buffers and was clocked
   134 ps after the port registers' mean at sign-off. On P12's first
   tree the step brought that leaf from +136.6 to +1.9 ps.
3. Trunk. The spine buffer also drives a BUFx12f for the tiles' branch,
   which drives a BUFx12f junction midway between the clock pins of
   columns 0 and 1 and another between columns 2 and 3, and each
   junction drives a BUFx6f leaf beside each of its four tiles' clock
   pins. The trunk nets are routed with a rule of twice the spacing on
   M4 to M7 at the layers' own width. At twice the width, the detailed
   route left Rect Only markers where the trunk's vias land: 27 on M4
   and M5 in run P9, and 6 on M6 in run P11 with the width doubled on
   M6 and M7 alone.
4. Balance. Delay buffers ahead of the tiles' branch (or ahead of the
   register tree's head buffer, if the trunk is late) bring the tiles'
   registers, at the pin plus the insertion delay of the tile's timing
   view, within 10 ps of the top's register mean at SS. They are added
   in steps sized from the error and legalized once.
5. Route balance. The global route stage measures the same balance on
   its own parasitics and adds delay buffers to the early branch before
   any hold repair (``flow/ptc/route_balance.tcl``), because the router
   puts the trunk mostly on M6 and M7 while the tree stage estimates
   every clock wire on M5.
6. Routed arrivals. The ECO stage reads the clock arrival of every port
   register on the extracted wires at SS and FF
   (``flow/scripts/eco_clock.tcl``). The registers of one clock net
   that arrive earlier than the register mean less 5% of the period
   plus 10 ps are delayed by BUFx4f buffers on their clock, one at a
   time, until the earliest is within 20 ps of the mean at SS. Where
   every sink of the net is a register, the buffers go ahead of the
   net's driver, which keeps its load; otherwise the group moves to a
   buffer of its own. The capture registers of setup misses at SS are
   delayed in the same way until the miss is met. A step is taken back
   if it brings a delayed register's hold below -20 ps, which the hold
   repair that follows can take up, or its setup below 5 ps, or a port
   register past the mean plus 5% of the period less 10 ps. In run P12
   the input stage's gated registers arrived 54 ps before the mean at
   SS on the extracted wires. Their branch, timed as M5 in the tree
   stage, was routed on M6 and M7 with SLVT long-wire buffers.

The tile port budgets of 0.60 ns count from the balanced arrival. Paths
between a tile and the top's registers share the clock path up to the
spine buffer (147 ps at SS), whose derate is removed as pessimism.

The tree-stage figures of runs P7 and P8 are compared below. The tile
insertion delay is the mean of the view's minimum and maximum clock
tree paths (189.8 and 242.4 ps at SS).

==================================  ============  ============  ============  ============
Figure (ps)                         P7, SS        P7, FF        P8, SS        P8, FF
==================================  ============  ============  ============  ============
Top register mean arrival           709.5         437.6         648.8         414.0
Tile clock pins, mean               484.9         287.7         430.7         266.4
Tile registers less top registers   -8.4          -12.2         -2.0          -9.8
SRAM lead                           105.1         72.9          79.6          60.3
Shared clock path, tile to top      0             0             147           .
==================================  ============  ============  ============  ============

The register mean is still set by the stock builder. Measured right
after the builder in P8, its path to a free register runs 147 ps to the
spine buffer, then 180 ps of nine delay buffers that the builder adds
to balance the free registers against the gated ones, and 315 ps of
H-tree and leaf. The gates are reached at 538 ps mean, and gated
registers at 599 ps. Lowering the mean further needs the gates nearer
the root than the builder puts them, which is open.

8.2 SRAM clock
--------------

The SRAM clock pins are clocked ahead of the registers that drive them,
because the kit's model asks for 50 ps of hold at every pin. A branch
from the spine buffer runs through a BUFx12f at the west junction to a
BUFx12f beside the SRAM column at the spine's height, which drives a
BUFx6f leaf at each SRAM clock pin. The branch leaves the spine buffer
itself, so that the tiles' balance does not move the lead.
Delay buffers ahead of that head bring the lead at SS down to 110 ps
(within 10 ps). The lead is checked at both corners, because the clock
buffers are faster at FF while the SRAM's typical-only hold is not. The
stage stops if the lead is below 58 ps at either corner or above
150 ps at SS. The bounds are derived below from the SRAM's typical view
(218 ps read, 50 ps setup and hold, read derated by 10% to 240 ps),
28 ps and 8 ps of uncertainty, and the scan flip-flop's 90 ps
clock-to-output and 30 ps setup. They are estimates, since the SRAM has
a typical view only.

::

  hold at an SRAM input    50 + 8 - lead              <= 0 ps for a lead of 58 ps or more
  write data, lead 150 ps  941 - 150 - 50 - 28 - 90   = 623 ps for wire and buffers
  read data, lead 58 ps    941 + 58 - 240 - 30 - 28   = 701 ps for bank select and wire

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
0 to 15    ``scan_in[j]``, ``scan_out[j]``       tile ``j/2`` chain ``2(j mod 2)``, its chain
                                                 ``2(j mod 2) + 1``, then the chain's share of the
                                                 top's ``clk`` flip-flops
16         ``scan_in[16]``, ``scan_out[16]``     the top's ``aclk`` flip-flops alone
=========  ====================================  =======================================================

The top's ``clk`` flip-flops are shared evenly among chains 0 to 15 and
stitched by placed location, each share near its chain's tile. Each
``scan_in[j]`` drives its tile's scan input directly, as in the RTL, so
that equivalence sees the same macro inputs. The share follows the tile
and ends at the flip-flop nearest ``scan_out[j]``. No chain mixes the
two clocks.

At the core clock the port's 0.470 ns budget, its driver and the
tile's clock pin, some 210 ps ahead of the register mean, leave about
100 ps for the 290 um from ``scan_in[14]`` to a north-row tile, and run
P12's tree missed it by 99 ps. With ``scan_en`` at 0 a tile's scan
inputs reach only the SI pins of scan flip-flops that take D, which
``make scan-input-proof`` traces on the tile's netlist, so the
functional SDC drops the setup check alone on the paths from
``scan_in[0:15]`` through the tiles' scan inputs. Hold stays timed in
both modes, and shift mode times setup at 5.0 ns. Shift mode runs both clocks at 5.0 ns with
``scan_en`` at 1.

The scan flip-flop has only an inverted output, and the stitching adds
no inverter, so a chain of odd length returns its input inverted. The
table below gives the lengths that the scan shift simulation
(``scripts/scan_shift.sh``) traced on the routed tile of run T6, and on
the top of run P4 after global route with the tile of run T5 inside (872
and 873 flip-flops a chain) and with the clock pin that the tree builder
had left open in P4 reconnected. The split shares keep the top's share
of each chain, since only the order changes.

=====================================  ==========  ========
Chain                                  Length      Inverts
=====================================  ==========  ========
tile chains 0, 1, 2                    879         yes
tile chain 3                           880         no
top chains 0, 2, 4, ..., 14            2,132       no
top chains 1, 3, 5, 9, 11, 13, 15      2,133       yes
top chain 7                            2,119       yes
top chain 16                           1,754       no
=====================================  ==========  ========

10. Estimates
=============

The figures below are estimates or assumptions that later runs replace.
When one changes, the script is run again and this document updated.

=================================  ==================  ===============================  ================================
Figure                             Value used          Basis                            Replaced by
=================================  ==================  ===============================  ================================
Spine height                       68.04 um            17 tracks per um at half use     top global route on the frozen
                                                                                        outline
Top scan segments per cut          17                  one segment per chain            top scan stitching on the
                                                                                        frozen outline
Tile clock insertion delay         .                   tile timing model                first routed tile
SRAM timing                        typical view,       kit's SRAM Liberty               none, stays an estimate
                                   10% derate
=================================  ==================  ===============================  ================================

The scan shares of the top are stitched by placed location, so a segment
can cross a cut more than once. The outline of section 4 is frozen. It
rests on the measured areas of section 2.1, and its spine height stands
once the top's global route on it shows no overflow.
