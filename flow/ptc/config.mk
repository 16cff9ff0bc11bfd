# ======================================================================
# config.mk : flow settings for the top level ptc
# ======================================================================

export PROJECT_DIR     := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export DESIGN_NAME     = ptc
export DESIGN_NICKNAME = ptc
export PLATFORM        = asap7

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# The RTL file list is the one that sign-off reads, less the tile's own
# module. The tile then resolves to the cell of its Liberty view, which
# carries none of the RTL's parameters into the netlist.
DESIGN_FILES = $(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(PROJECT_DIR)/designs/ptc.json)
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(filter-out rtl/ptc_tile.sv,$(DESIGN_FILES)))
export SDC_FILE      = $(PROJECT_DIR)/constraints/ptc.sdc

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/register_arrays.tcl
export ABC_CLOCK_PERIOD_IN_PS = 941

# Same mapping as the tile: empty adder map, no inner ABC pass, LVT
# first. DFFHQx4 is barred on make's command line.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ASAP7_USE_VT   = LVT SLVT

# ----------------------------------------------------------------------
# Macros and corners
# ----------------------------------------------------------------------

# The tile views are written from the placed tile, one session a corner,
# by flow/scripts/top_tile_views.tcl.
export TILE_VIEWS ?= $(PROJECT_DIR)/build/flow/ptc/views
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_VIEWS)/ptc_tile.lef
export ADDITIONAL_GDS  = $(PROJECT_DIR)/build/flow/ptc_tile/results/asap7/ptc_tile/base/6_final.gds

# The kit's SRAM has no layout, so its cell stays empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram7_64x256
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TILE_VIEWS)/ptc_tile_slow.lib

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/ptc_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/ptc_tile_fast.lib

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The outline follows from the tile's LEF, the spine height and the
# channel limit, as derived in the floorplan document.
export LEVEL_OUTLINE_TCL   = $(PROJECT_DIR)/flow/ptc/outline.tcl
export LEVEL_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/ptc/macros.tcl
export PIN_ORDER_FILE      = $(PROJECT_DIR)/flow/ptc/pin_order.tcl
export SPINE_UM            = 68.04
export CORE_EDGE_MARGIN_UM = 1.08
export SRAM_GAP_UM         = 2.16
export CHANNEL_MAX_UM      = 10
export TILE_GRID_UM        = 0.432
export TAP_DISTANCE_UM     = 25

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

export SCAN_CHAINS           = 17
export SCAN_ENABLE_PORT      = scan_en
export LEVEL_SCAN_STITCH_TCL = $(PROJECT_DIR)/flow/ptc/scan_chains.tcl

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

export PDN_TCL = $(PROJECT_DIR)/flow/ptc/pdn.tcl
export SUPPLY_PIN_LAYER   = M7

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
# Global route kept M2 and M3 at half use and M4 to M6 below a fifth at
# a flat 0.25, and detailed routing started with 16,000 violations. The
# tighter lower layers move a quarter of their demand up.
export ROUTING_ADJUSTMENTS = M2 0.5 M3 0.4 M4-M7 0.15
export PLACE_DENSITY      = 0.60
# The tiles count as congestion in the placer's estimate, and with the
# output registers held its routability mode reverted 24 times without
# settling (run P7), so placement is timing-driven only.
export GPL_ROUTABILITY_DRIVEN = 0
# Output registers beside their pins, broadcast registers in the middle
# of the spine (floorplan section 4.5)
export LEVEL_UNIT_PLACEMENT_TCL = $(PROJECT_DIR)/flow/ptc/unit_placement.tcl
export BROADCAST_REGISTERS_PER_ROW = 8
export CLONE_FANOUT_LIMIT = 24
export CLONE_INVERTER     = INVx2_ASAP7_75t_L
export CLONE_BUFFER       = BUFx2_ASAP7_75t_L
export CLONE_EXEMPT_REGISTERS = u_reset.*
# The core reset register alone drove every output register at the east
# edge, and its synchronous clear missed setup by 122 ps on the global
# route of run P8. Resets are cloned into regional copies of this size.
export CLONE_EXEMPT_GROUP_LIMIT = 256
export TREE_GROUP_SIZE    = 24
export TREE_LEAF_BUFFER   = BUFx6f_ASAP7_75t_L
export TREE_TRUNK_BUFFER  = BUFx12f_ASAP7_75t_L
export TREE_STRAY_BUFFER  = BUFx4f_ASAP7_75t_L

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

export LEVEL_CLOCK_TREE_TCL  = $(PROJECT_DIR)/flow/ptc/clock_tree.tcl
# Clock gates cloned by location, at most one leaf cluster's span each
export GATE_GROUP_SIZE       = 48
export GATE_GROUP_SPAN_UM    = 40
export MIN_CLK_ROUTING_LAYER = M4
export CTS_ROOT_BUFFER       = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS           = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE      = 16
export CTS_CLUSTER_DIAMETER  = 40
# The builder clusters clock gates as macros, by default in fours over
# up to 259 um, which put the gates' own arrival at 591 ps mean at SS.
# Clustered as registers, they arrive 64 ps earlier.
export CTS_GATE_CLUSTER_SIZE     = 16
export CTS_GATE_CLUSTER_DIAMETER = 40
# A sink farther than this from its driving buffer is hung on the
# nearest leaf of its own tree (run P10: a reset register 185 um away).
export CTS_SINK_REACH_UM         = 60
# A port register's leaf this late against the register mean at SS is
# moved up the tree (run P11: dout_valid's register 134 ps late at
# sign-off).
export TREE_LATE_BRANCH_PS       = 30
# SRAM lead at SS, and its bounds at both corners (floorplan 8.2)
export SRAM_CLOCK_LEAD_PS     = 110
export SRAM_CLOCK_LEAD_MIN_PS = 58
export SRAM_CLOCK_LEAD_MAX_PS = 150
# Trunk to the tiles: the tiles' registers meet the top's within this
export TREE_BALANCE_PS          = 10
export TREE_BALANCE_MAX_BUFFERS = 20
export TREE_DELAY_BUFFER        = BUFx4f_ASAP7_75t_L
# One delay buffer's delay at SS, for the balance steps
export TREE_DELAY_STEP_PS       = 15
export ACLK_BALANCE_PS       = 15
export ACLK_BALANCE_BUFFER   = BUFx4f_ASAP7_75t_L
export ACLK_BALANCE_MAX_BUFFERS = 24
export SETUP_MARGIN_PS       = 5
# The top's setup misses after the tree are in its structure (tile scan
# inputs fed straight from ports, east-block logic placed in the spine),
# and repair at global route made no progress in 35 minutes on them.
export GRT_SETUP_REPAIR      = 0
# The tile data and enable runs to the east edge (480 um) missed setup
# by up to 109 ps on the global route of run P10.
export GRT_RESISTANCE_AWARE  = 1
# Run P11's extracted wires left 68 pins over the slew limit, all on nets
# of some 200 um or more (the feeder's window data to the tiles, up to
# 68 fF with 55 fF of it coupling to the bus's own neighbours), which the
# global route's estimate had under the limit. Such nets are buffered at
# this length.
export GRT_MAX_WIRE_UM       = 150
# Hold on the extracted wires of run P11 was up to 18.6 ps below the
# global route's (u_reset.rst_core_n at FF). A margin of 25 ps found 8,408
# endpoints to repair in run P12, and the repair had made no step after
# 25 minutes, so the margin covers the usual drift alone.
export GRT_HOLD_MARGIN_PS    = 12
export LEVEL_ROUTE_PREPARE_TCL = $(PROJECT_DIR)/flow/ptc/route_prepare.tcl
# The detailed router left 27 Rect Only markers on the clock trunk's
# wide M4 and M5 junctions after its fifth iteration (run P9), and each
# later iteration spent 5 to 11 minutes on them without a change.
export ROUTE_END_ITERATION   = 5
# Tile and register clocks balanced again on the routed wires
export LEVEL_ROUTE_BALANCE_TCL = $(PROJECT_DIR)/flow/ptc/route_balance.tcl
export SRAM_PIN_HALO_UM      = 4

# The routed tile came out 4 ps over the 320 ps slew limit on some 270
# pins with the estimate's margin at 0.
export REPAIR_SLEW_MARGIN_PCT = 15
# The top's SLVT share is about 5%, so the Vt ECO on the routed
# database has room for the last setup misses.
export ECO_ROUNDS            = 3
export ECO_PATHS             = 2000
export HOLD_MARGIN_PS        = 5
# Run P9 left 76 pins over the slew limit on its extracted wires, all on
# placement buffers driving long nets: the ECO repairs them first.
export ECO_REPAIR_DESIGN     = 1
# The top's rerouting ECO takes about as long as its detailed route
# (runs/top_route.rst 9.4). Runs P11 and P12 went to GDS and sign-off
# with the Vt swaps alone, so that one sign-off run listed every miss;
# from run P12f the ECO reroutes, with the clock, hold and slew repairs
# together.
export ECO_REROUTE           = 1
# Clock arrivals repaired on the routed wires (flow/scripts/eco_clock.tcl):
# in run P12 the input stage's registers came 54 ps early at SS against
# the 5% port window, and the tracker's table registers 217 ps before the
# NCO registers that feed them (runs/top_route.rst 12.1, 12.4).
export ECO_CLOCK_REPAIR      = 1
# After the ECO every wire is destroyed and every net routed again on
# its guides (eco.tcl, as in run P12g, which signed off): the global
# route is incremental, so only the nets that the ECO changed get new
# guides, and every other net keeps the first route's, layers included.
# Run P16's full new global route of the ECO read 24 input-stage
# registers below zero hold at FF, and a fresh global route reads hold
# at FF 10.3 ps better than extraction on average (runs/top_route.rst
# 16.3, 16.4). P16's incremental detailed route, which kept the other
# nets' wires, stopped at the start of its third iteration on pins
# without an access point in each of its three attempts (section
# 16.5), as P12f's had. P15's incremental global route stopped on
# GRT-0232; P16's passed.
export ECO_ROUTE_ALL         = 1
export ECO_NEW_GLOBAL_ROUTE  = 0
# The ECO's route may run past the first route's last iteration: P15's
# stood at 8 markers in its fifth and sixth iterations (1 minute and
# 16 seconds each), and those markers failed sign-off's routing and LVS.
export ECO_ROUTE_END_ITERATION = 10
# The ECO repairs hold on the first route's wires and then routes every
# net again. Run P12g, repaired at 5 ps and routed anew, signed off at
# +0.9 ps, so that route took some 4 ps; the ECO's margin leaves room
# for that.
export ECO_HOLD_MARGIN_PS    = 8
export ECO_PORT_WINDOW_PCT   = 5
# Kept inside the window's edges, for the difference between the flow's
# extraction and sign-off's
export ECO_PORT_MARGIN_PS    = 10
# Port registers are brought to the register mean less this at SS
export ECO_PORT_TARGET_PS    = 20
export ECO_CLOCK_SETUP_MARGIN_PS = 5
# A clock step may leave hold this far below zero for the hold repair
# that follows. The tracker's v+2 table registers need four to five
# 15 ps steps on the routed top, and their address registers on the same
# clock nets then read hold about -50 ps at SS on short paths from the
# NCO, which hold buffers take up (runs/top_route.rst 15.1).
export ECO_CLOCK_HOLD_DEBT_PS = 50
export ECO_CLOCK_MAX_BUFFERS = 10
export ECO_CLOCK_PASSES      = 3

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

export PIPELINE_STAGES_FILE = $(PROJECT_DIR)/flow/ptc/stages.tcl
export CELL_BUDGET          = 18000
