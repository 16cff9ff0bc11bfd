#!/usr/bin/env python3
# ======================================================================
# floorplan_numbers.py : outline, spine and pin figures of the floorplan
# ======================================================================

import argparse
import ast
import math
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------
# Kit geometry (ASAP7, 1x LEF)
# ----------------------------------------------------------------------
ROW_UM             = 0.27
SITE_UM            = 0.054
TILE_GRID_UM       = 0.432                # eight sites, nine M5 tracks
M4_PITCH_UM        = 0.048
M6_PITCH_UM        = 0.064
M6_STRAP_PAIR_UM   = 2 * 0.288 + 0.096
M6_STRAP_PITCH_UM  = 5.4
M6_CLEARANCE_UM    = 0.032 / 2 + 0.032    # half a wire and one spacing
SRAM_WIDTH_UM      = 33.25
SRAM_HEIGHT_UM     = 46.8
SRAM_COUNT         = 4

# ----------------------------------------------------------------------
# Targets and choices
# ----------------------------------------------------------------------
TILE_UTILIZATION   = 0.58
CHANNEL_MAX_UM     = 10.0
KEEPOUT_FRACTION   = 0.1
ASPECT             = 2.0
TILE_ROWS          = 408
TILE_COLUMNS       = 4
USE_FRACTION       = 0.5
SAMPLE_BITS        = 16

# Estimates until the first tile synthesis and routing replace them
TILE_CELL_AREA_UM2 = 4900.0
TOP_CELLS          = 18000
UM2_PER_CELL       = 3900.0 / 30000

# Top-level signals between the west and east blocks
TAP_BITS           = 2 * SAMPLE_BITS + 1
# STEP, KP, KI, TAU_GAIN, TRACK_EN, LMS_EN, LMS_STEP, D
FIELD_BITS         = 24 + 5 + 5 + 16 + 1 + 1 + 4 + 7
READBACK_BITS      = 32 + 24                # WEIGHT, INTEGRAL
SCAN_SPINE_BITS    = 16 + 1                 # a segment per chain, scan_en


def fail(message):
    print(f"floorplan_numbers: {message}", file=sys.stderr)
    sys.exit(1)


def up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


# ----------------------------------------------------------------------
# Port tables
# ----------------------------------------------------------------------
def section_lines(text, title, next_title):
    start = text.find(title)
    end = text.find(next_title, start + 1)
    if start < 0 or end < 0:
        fail(f"section '{title}' not found")
    return text[start:end].splitlines()


def table_rows(lines):
    rows = []
    for line in lines:
        if not line.startswith("``"):
            continue
        fields = re.split(r"\s{2,}", line.strip())
        if len(fields) < 3:
            fail(f"unparsed table row: {line.strip()}")
        rows.append(fields)
    if not rows:
        fail("empty port table")
    return rows


def width_of(expression, ntaps):
    text = re.sub(r"(\d|\)|N)\s*(?=[(N])", r"\1*", expression.strip())
    try:
        tree = ast.parse(text, mode="eval")
    except SyntaxError:
        fail(f"unparsed width '{expression}'")
    allowed = (ast.Expression, ast.BinOp, ast.Add, ast.Sub, ast.Mult,
               ast.Constant, ast.Name, ast.Load)
    for node in ast.walk(tree):
        if not isinstance(node, allowed):
            fail(f"unparsed width '{expression}'")
        if isinstance(node, ast.Name) and node.id != "N":
            fail(f"unknown symbol in width '{expression}'")
    return int(eval(compile(tree, "width", "eval"), {"N": ntaps}))


def port_name(field):
    match = re.fullmatch(r"``(\w+)``", field)
    if not match:
        fail(f"unparsed port name {field}")
    return match.group(1)


def tile_ports(text, ntaps):
    lines = section_lines(text, "2. Tile ports", "3. Registers")
    return {port_name(row[0]): width_of(row[2], ntaps)
            for row in table_rows(lines)}


def top_ports(text):
    lines = section_lines(text, "1. Top-level ports", "2. Tile ports")
    ports = {}
    for row in table_rows(lines):
        if not row[2].isdigit():
            fail(f"unparsed width '{row[2]}'")
        ports[port_name(row[0])] = int(row[2])
    return ports


def edge_of(port):
    if port.startswith("din"):
        return "west"
    if port.startswith("dout"):
        return "east"
    if port == "s_axi_aresetn":
        return "south"
    if port.startswith("s_axi_"):
        return "north"
    if port in ("clk", "aclk", "rst_n") or port.startswith("scan_"):
        return "south"
    fail(f"no edge for top port {port}")


# ----------------------------------------------------------------------
# Per-cut signal count
# ----------------------------------------------------------------------
def cut_counts(ports, ntaps):
    eastward_cfg = ("cfg_we", "cfg_apply", "cfg_addr", "cfg_data")
    westward = ("coef", "phasor")
    outputs = ("out_valid", "out_data", "grad_valid", "grad")
    excluded = ("clk", "tile_id", "scan_en", "scan_in", "scan_out")
    known = set(eastward_cfg + westward + outputs + excluded
                + ("win_valid", "win_data", "rst_n"))
    for port in ports:
        if port not in known:
            fail(f"tile port {port} is in no group of the count")
    for port in known:
        if port not in ports:
            fail(f"tile port {port} is missing from the interface")

    if ports["win_data"] % SAMPLE_BITS:
        fail("win_data is not a whole number of samples")
    samples_per_tile = ports["win_data"] // SAMPLE_BITS
    window_samples = 32 + ntaps - 1
    tiles = range(2 * TILE_COLUMNS)

    def column(tile):
        return tile % TILE_COLUMNS

    def samples(tile):
        first = 4 * tile
        last = first + samples_per_tile - 1
        if last >= window_samples:
            fail(f"tile {tile} reaches past the window")
        return set(range(first, last + 1))

    output_bits = sum(ports[name] for name in outputs)
    groups = ["window (east)", "configuration (east)", "resets (east)",
              "coefficients, phasor (west)", "tile outputs (east)",
              "tracker taps (east)", "running fields (east)",
              "readback (west)", "scan (both)"]
    table = {group: [] for group in groups}

    for cut in range(TILE_COLUMNS + 1):
        east_tiles = [t for t in tiles if column(t) >= cut]
        west_tiles = [t for t in tiles if column(t) < cut]
        needed = set().union(*[samples(t) for t in east_tiles]) if east_tiles else set()
        window = SAMPLE_BITS * len(needed)
        if east_tiles:
            window += ports["win_valid"]
        cfg = sum(ports[name] for name in eastward_cfg) if east_tiles else 0
        resets = (ports["rst_n"] if east_tiles else 0) + 1
        broadcast = sum(ports[name] for name in westward) if west_tiles else 0
        table["window (east)"].append(window)
        table["configuration (east)"].append(cfg)
        table["resets (east)"].append(resets)
        table["coefficients, phasor (west)"].append(broadcast)
        table["tile outputs (east)"].append(output_bits * len(west_tiles))
        table["tracker taps (east)"].append(TAP_BITS)
        table["running fields (east)"].append(FIELD_BITS)
        table["readback (west)"].append(READBACK_BITS)
        table["scan (both)"].append(SCAN_SPINE_BITS)

    totals = [sum(table[group][cut] for group in groups)
              for cut in range(TILE_COLUMNS + 1)]
    return groups, table, totals


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--ntaps", type=int, default=4)
    parser.add_argument("--tile-cell-area", type=float, default=TILE_CELL_AREA_UM2)
    args = parser.parse_args()

    path = Path(args.interface)
    if not path.is_file():
        fail(f"cannot read {path}")
    text = path.read_text()
    ntaps = args.ntaps
    tile = tile_ports(text, ntaps)
    top = top_ports(text)
    groups, table, totals = cut_counts(tile, ntaps)
    edges = {"west": 0, "east": 0, "north": 0, "south": 0}
    for port, bits in top.items():
        edges[edge_of(port)] += bits

    # tracks
    m4_per_um = 1 / M4_PITCH_UM
    m6_blocked = math.ceil((M6_STRAP_PAIR_UM + 2 * M6_CLEARANCE_UM) / M6_PITCH_UM)
    m6_tracks = M6_STRAP_PITCH_UM / M6_PITCH_UM
    m6_per_um = (m6_tracks - m6_blocked) / M6_STRAP_PITCH_UM
    usable_per_um = USE_FRACTION * (m4_per_um + m6_per_um)
    sizing_per_um = math.floor(usable_per_um)

    print("Tracks")
    print(f"  M4 tracks per um             {m4_per_um:8.2f}")
    print(f"  M6 tracks per um             {1 / M6_PITCH_UM:8.2f}")
    print(f"  M6 tracks lost to straps     {m6_blocked:5d} of {m6_tracks:.1f}")
    print(f"  M6 tracks per um, free       {m6_per_um:8.2f}")
    print(f"  usable at half use           {usable_per_um:8.2f}")
    print(f"  used for sizing              {sizing_per_um:5d}")
    print()

    # spine
    names = ["W|0", "0|1", "1|2", "2|3", "3|E"]
    print(f"Signals per cut (NTAPS = {ntaps})")
    print("  " + f"{'group':30s}" + "".join(f"{name:>7s}" for name in names))
    for group in groups:
        print("  " + f"{group:30s}" + "".join(f"{value:7d}" for value in table[group]))
    print("  " + f"{'total':30s}" + "".join(f"{value:7d}" for value in totals))
    busiest = max(totals)
    spine_min = busiest / sizing_per_um
    spine = up(spine_min, 2 * ROW_UM)
    print(f"  busiest cut                  {busiest:8d}  ({names[totals.index(busiest)]})")
    print(f"  spine height needed          {spine_min:8.2f} um")
    print(f"  spine height                 {spine:8.2f} um  ({round(spine / ROW_UM)} rows)")
    print()

    # tile
    outline_area = args.tile_cell_area / TILE_UTILIZATION
    tile_height = TILE_ROWS * ROW_UM
    tile_width = up(outline_area / tile_height, TILE_GRID_UM)
    utilization = args.tile_cell_area / (tile_width * tile_height)
    tile_pins = sum(tile.values())
    print("Tile")
    print(f"  cell area (estimate)         {args.tile_cell_area:8.1f} um2")
    print(f"  outline area at 58%          {outline_area:8.1f} um2")
    print(f"  height                       {tile_height:8.2f} um  ({TILE_ROWS} rows)")
    print(f"  width                        {tile_width:8.3f} um")
    print(f"  utilization                  {100 * utilization:8.2f} %")
    print(f"  signal pins                  {tile_pins:8d}")
    print(f"  pin pitch on spine edge      {tile_width / tile_pins:8.3f} um")
    print()

    # die and keep-out
    height = 2 * tile_height + spine
    width = ASPECT * height
    keepout_exact = width * height * KEEPOUT_FRACTION / tile_height
    keepout = up(keepout_exact, SITE_UM)
    keepout_x = width - keepout
    keepout_y = tile_height + spine
    print("Die and keep-out")
    print(f"  H = 2h + s                   {height:8.2f} um")
    print(f"  W = 2H                       {width:8.2f} um")
    print(f"  die area                     {width * height:8.0f} um2")
    print(f"  keep-out width WH/(10h)      {keepout_exact:8.3f} um")
    print(f"  keep-out width on site grid  {keepout:8.3f} um")
    print(f"  keep-out x                   {keepout_x:8.3f} .. {width:.3f} um")
    print(f"  keep-out y                   {keepout_y:8.3f} .. {height:.3f} um")
    print(f"  keep-out share of die        {100 * keepout * tile_height / (width * height):8.3f} %")
    print()

    # tile field and blocks
    channel = down(CHANNEL_MAX_UM, TILE_GRID_UM)
    field = TILE_COLUMNS * tile_width + (TILE_COLUMNS - 1) * channel
    west = down(keepout_x - channel - field, TILE_GRID_UM)
    east_gap = keepout_x - west - field
    if west < SRAM_WIDTH_UM or east_gap < channel:
        fail("the tile field does not fit between the west block and the keep-out")
    print("Tile field and blocks")
    print(f"  channel                      {channel:8.3f} um")
    print(f"  tile field width             {field:8.3f} um")
    print(f"  west block width             {west:8.3f} um")
    print(f"  logic strip beside SRAMs     {west - SRAM_WIDTH_UM:8.3f} um")
    print(f"  gap, field to east block     {east_gap:8.3f} um")
    for col in range(TILE_COLUMNS):
        x = west + col * (tile_width + channel)
        print(f"  column {col} x                   {x:8.3f} .. {x + tile_width:.3f} um")
    print(f"  south row y                  {0:8.3f} .. {tile_height:.3f} um")
    print(f"  spine y                      {tile_height:8.3f} .. {tile_height + spine:.3f} um")
    print(f"  north row y (MX)             {tile_height + spine:8.3f} .. {height:.3f} um")
    print(f"  east block                   {keepout:8.3f} x {tile_height + spine:.3f} um")
    clock_x = west + 2 * tile_width + 1.5 * channel
    print(f"  clk channel centre x         {clock_x:8.3f} um  (die middle {width / 2:.3f})")
    print(f"  feeder run to column 3       {3 * (tile_width + channel) + tile_width / 2:8.1f} um")
    print(f"  broadcast run to column 0    {keepout_x - west - tile_width / 2:8.1f} um")
    print()

    # areas
    tiles_area = 2 * TILE_COLUMNS * tile_width * tile_height
    sram_area = SRAM_COUNT * SRAM_WIDTH_UM * SRAM_HEIGHT_UM
    top_area = width * height - tiles_area - keepout * tile_height - sram_area
    top_cells_area = TOP_CELLS * UM2_PER_CELL * args.tile_cell_area / 3900.0
    print("Areas")
    print(f"  tiles                        {tiles_area:8.0f} um2")
    print(f"  SRAMs                        {sram_area:8.0f} um2")
    print(f"  keep-out                     {keepout * tile_height:8.0f} um2")
    print(f"  left for the top's cells     {top_area:8.0f} um2")
    print(f"  top cells (estimate)         {top_cells_area:8.0f} um2")
    print()

    # SRAM column
    column_height = SRAM_COUNT * SRAM_HEIGHT_UM
    centre = tile_height + spine / 2
    bottom = round((centre - column_height / 2) / ROW_UM) * ROW_UM
    print("SRAM column (MY, pins east)")
    for index in range(SRAM_COUNT):
        y = bottom + index * SRAM_HEIGHT_UM
        print(f"  SRAM {index} origin                {0:8.3f}, {y:.3f} um")
    print(f"  column top                   {bottom + column_height:8.3f} um")
    print()

    # pins
    lengths = {"west": height, "east": tile_height + spine,
               "north": west, "south": width}
    print("Top pins")
    for edge, count in edges.items():
        print(f"  {edge:6s} {count:5d} pins on {lengths[edge]:7.2f} um, "
              f"pitch {lengths[edge] / count:6.3f} um")


if __name__ == "__main__":
    main()
