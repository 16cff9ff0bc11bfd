#!/usr/bin/env python3
# ======================================================================
# floorplan_numbers.py : frozen outline, spine and pin figures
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
M5_PITCH_UM        = 0.048
M6_PITCH_UM        = 0.064
M6_STRAP_PAIR_UM   = 2 * 0.288 + 0.096
M6_STRAP_PITCH_UM  = 5.4
M6_CLEARANCE_UM    = 0.032 / 2 + 0.032    # half a wire and one spacing
SRAM_WIDTH_UM      = 33.25
SRAM_HEIGHT_UM     = 46.8
SRAM_COUNT         = 4
SRAM_GAP_UM        = 2.16
# Stacking order from the south: each pair that feeds one read mux
# stands together, the lower turned R180 and the upper mirrored MY.
SRAM_STACK         = ((0, "R180"), (2, "MY"), (1, "R180"), (3, "MY"))

# ----------------------------------------------------------------------
# Targets and choices
# ----------------------------------------------------------------------
TILE_UTILIZATION   = 0.58
CHANNEL_MAX_UM     = 10.0
KEEPOUT_FRACTION   = 0.1
ASPECT             = 2.0
TILE_COLUMNS       = 4
TILE_MARGIN_UM     = 1.08                 # four rows, five grid steps
RUN_MAX_UM         = 350.0
TILE_ASPECT_MAX    = 2.0
USE_FRACTION       = 0.5
SAMPLE_BITS        = 16
SCAN_SPINE_BITS    = 16 + 1               # a segment per chain, scan_en

# ----------------------------------------------------------------------
# Measured inputs
# ----------------------------------------------------------------------

# First routed tile at NTAPS 3, outline 92.934 x 132.300 um. The area is
# that of its final database without fillers, tap cells and decaps, so
# logic, clock tree, repair and hold buffers are counted.
ROUTED_TILE_CELL_AREA_UM2 = 6368.763
BUILT_TILE_UM             = (92.934, 132.300)
BUILT_SPINE_UM            = 69.12

# Tile run T6 on the frozen outline, final database: the counted area
# as above, and the tap cells and endcaps of the first routed tile,
# which the floorplan check counts.
T6_TILE_CELL_AREA_UM2     = 6573.9
TAP_CELL_AREA_UM2         = 49.3

# The top of the same build after detailed placement, own cells only.
PLACED_TOP_CELL_AREA_UM2  = 7340.6

# Top instances by block. Nets that join the two blocks cross every cut.
WEST_INSTANCES = ("u_reset", "u_input_stage", "u_delay_buffer", "u_feeder",
                  "u_regfile", "u_cfg_bus", "u_config")
EAST_INSTANCES = ("u_tracker", "u_coef_gen", "u_phasor", "u_lms",
                  "u_output_stage")
NOT_COUNTED    = ("clk", "scan_en")


def fail(message):
    print(f"floorplan_numbers: {message}", file=sys.stderr)
    sys.exit(1)


def up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def evaluate(expression, names):
    try:
        tree = ast.parse(expression.strip(), mode="eval")
    except SyntaxError:
        fail(f"unparsed expression '{expression}'")
    allowed = (ast.Expression, ast.BinOp, ast.UnaryOp, ast.Add, ast.Sub,
               ast.Mult, ast.USub, ast.Constant, ast.Name, ast.Load)
    for node in ast.walk(tree):
        if not isinstance(node, allowed):
            fail(f"unparsed expression '{expression}'")
        if isinstance(node, ast.Name) and node.id not in names:
            fail(f"unknown symbol in '{expression}'")
        if isinstance(node, ast.Constant) and not isinstance(node.value, int):
            fail(f"unparsed expression '{expression}'")
    return int(eval(compile(tree, "expression", "eval"), {}, dict(names)))


def read_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"cannot read {path}")
    return path.read_text()


# ----------------------------------------------------------------------
# Interface tables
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


def port_name(field):
    match = re.fullmatch(r"``(\w+)``", field)
    if not match:
        fail(f"unparsed port name {field}")
    return match.group(1)


def tile_ports(text, ntaps):
    lines = section_lines(text, "2. Tile ports", "3. Registers")
    ports = {}
    for row in table_rows(lines):
        width = re.sub(r"(\d|\)|N)\s*(?=[(N])", r"\1*", row[2].strip())
        ports[port_name(row[0])] = evaluate(width, {"N": ntaps})
    return ports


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
# RTL
# ----------------------------------------------------------------------
def parameter_default(text, module):
    match = re.search(r"parameter\s+int\s+NTAPS\s*=\s*(\d+)", text)
    if not match:
        fail(f"no NTAPS parameter in {module}")
    return int(match.group(1))


def range_width(ranges, names):
    width = 1
    for msb, lsb in re.findall(r"\[([^:\]]+):([^\]]+)\]", ranges):
        width *= abs(evaluate(msb, names) - evaluate(lsb, names)) + 1
    return width


def rtl_port_widths(text, names):
    pattern = r"^\s*(?:input|output)\s+logic\s+(?:signed\s+)?((?:\[[^\]]+\])*)\s*(\w+)\s*,?\s*$"
    return {name: range_width(ranges, names)
            for ranges, name in re.findall(pattern, text, re.M)}


def rtl_declarations(text, ntaps):
    names = {"NTAPS": ntaps}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        names[name] = evaluate(value, names)
    widths = rtl_port_widths(text, names)
    pattern = r"^\s*logic\s+(?:signed\s+)?((?:\[[^\]]+\])*)\s*(\w+)\s*;"
    for ranges, name in re.findall(pattern, text, re.M):
        widths[name] = range_width(ranges, names)
    return names, widths


def rtl_instances(text):
    parameters = r"(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?"
    pattern = r"^\s*(\w+)\s*" + parameters + r"(u_\w+)\s*\((.*?)\);"
    instances = {}
    for _, name, body in re.findall(pattern, text, re.M | re.S):
        instances[name] = re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)
    if not instances:
        fail("no instances found in the top RTL")
    return instances


def referenced_bits(expression, names, widths):
    bits = {}
    select = r"([A-Za-z_]\w*)\s*((?:\[[^\]]*\]\s*)*)"
    literals = r"\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ]+"
    for name, index in re.findall(select, re.sub(literals, "", expression)):
        index = index.strip()
        if name not in widths:
            fail(f"top net {name} is not declared in the top RTL")
        if index.count("[") > 1:
            fail(f"unparsed select {name}{index}")
        if not index:
            chosen = set(range(widths[name]))
        elif "+:" in index:
            base, size = index[1:-1].split("+:")
            start = evaluate(base, names)
            chosen = set(range(start, start + evaluate(size, names)))
        elif ":" in index:
            msb, lsb = index[1:-1].split(":")
            low, high = sorted((evaluate(msb, names), evaluate(lsb, names)))
            chosen = set(range(low, high + 1))
        else:
            chosen = {evaluate(index[1:-1], names)}
        bits.setdefault(name, set()).update(chosen)
    return bits


def block_crossings(text, ntaps):
    names, widths = rtl_declarations(text, ntaps)
    instances = rtl_instances(text)
    sides = {"west": {}, "east": {}}
    for instance, connections in instances.items():
        if instance in WEST_INSTANCES:
            side = "west"
        elif instance in EAST_INSTANCES:
            side = "east"
        elif re.fullmatch(r"u_tile_\d", instance):
            continue
        else:
            fail(f"top instance {instance} is in neither the west nor the east block")
        for _, expression in connections:
            for name, bits in referenced_bits(expression, names, widths).items():
                sides[side].setdefault(name, set()).update(bits)
    for instance in WEST_INSTANCES + EAST_INSTANCES:
        if instance not in instances:
            fail(f"top instance {instance} is missing from the RTL")

    crossing = {}
    for name in sorted(set(sides["west"]) & set(sides["east"])):
        if name in NOT_COUNTED:
            continue
        crossing[name] = len(sides["west"][name] & sides["east"][name])
    return crossing


def top_groups(crossing):
    groups = {"tracker taps (east)": 0, "running fields (east)": 0,
              "readback (west)": 0, "core reset (east)": 0}
    members = {group: [] for group in groups}
    for name, bits in crossing.items():
        if name in ("in_valid", "in_data"):
            group = "tracker taps (east)"
        elif name.startswith("run_"):
            group = "running fields (east)"
        elif name in ("weight", "integral"):
            group = "readback (west)"
        elif name == "rst_core_n":
            group = "core reset (east)"
        else:
            fail(f"top net {name} crosses the spine and is in no group of the count")
        groups[group] += bits
        members[group].append(f"{name} {bits}")
    return groups, members


# ----------------------------------------------------------------------
# Per-cut signal count
# ----------------------------------------------------------------------
def cut_counts(ports, ntaps, top):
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
        resets = (ports["rst_n"] if east_tiles else 0) + top["core reset (east)"]
        broadcast = sum(ports[name] for name in westward) if west_tiles else 0
        table["window (east)"].append(window)
        table["configuration (east)"].append(cfg)
        table["resets (east)"].append(resets)
        table["coefficients, phasor (west)"].append(broadcast)
        table["tile outputs (east)"].append(output_bits * len(west_tiles))
        table["tracker taps (east)"].append(top["tracker taps (east)"])
        table["running fields (east)"].append(top["running fields (east)"])
        table["readback (west)"].append(top["readback (west)"])
        table["scan (both)"].append(SCAN_SPINE_BITS)

    totals = [sum(table[group][cut] for group in groups)
              for cut in range(TILE_COLUMNS + 1)]
    return groups, table, totals


# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Same steps as the top's outline script: 2:1 die from two tile rows and
# the spine, keep-out on the site grid, column pitch on the tile grid.
def outline(tile_width, tile_height, spine):
    height = 2 * tile_height + spine
    width = ASPECT * height
    keepout_exact = width * height * KEEPOUT_FRACTION / tile_height
    keepout = up(keepout_exact, SITE_UM)
    keepout_x = width - keepout
    pitch = down(tile_width + CHANNEL_MAX_UM, TILE_GRID_UM)
    channel = pitch - tile_width
    field = TILE_COLUMNS * tile_width + (TILE_COLUMNS - 1) * channel
    west = down(keepout_x - channel - field, TILE_GRID_UM)
    east_gap = keepout_x - west - field
    return {
        "tile_width": tile_width, "tile_height": tile_height, "spine": spine,
        "height": height, "width": width,
        "keepout_exact": keepout_exact, "keepout": keepout,
        "keepout_x": keepout_x, "keepout_y": tile_height + spine,
        "pitch": pitch, "channel": channel, "field": field,
        "west": west, "east_gap": east_gap,
        "feeder_run": (TILE_COLUMNS - 1) * pitch + tile_width / 2,
        "broadcast_run": keepout_x - west - tile_width / 2,
        "fits": west >= SRAM_WIDTH_UM and east_gap >= channel,
    }


# The widest core on the tile grid whose outline fits and keeps both
# spine runs within the reach that the tile port budgets assume. A wider
# tile shortens the die but lengthens the runs.
def frozen_tile(cell_area, spine, pins):
    if not 0 < cell_area < math.inf:
        fail("the tile cell area must be a positive number")
    core_area = cell_area / TILE_UTILIZATION
    core_width = up(math.sqrt(core_area), TILE_GRID_UM)
    while core_width / pins >= 2 * M5_PITCH_UM:
        core_height = up(core_area / core_width, 2 * ROW_UM)

        # A core more than twice as tall as wide is taken as a wrong
        # input rather than stretched further.
        if core_height > TILE_ASPECT_MAX * core_width:
            break
        plan = outline(core_width + 2 * TILE_MARGIN_UM,
                       core_height + 2 * TILE_MARGIN_UM, spine)
        if plan["fits"] and max(plan["feeder_run"], plan["broadcast_run"]) <= RUN_MAX_UM:
            return core_width, core_height, plan
        core_width -= TILE_GRID_UM
    fail(f"no tile on the {TILE_GRID_UM} um grid and at most {TILE_ASPECT_MAX:.0f}:1 fits "
         f"the die with {RUN_MAX_UM:.0f} um spine runs and channels of at most "
         f"{CHANNEL_MAX_UM} um (cell area {cell_area} um2)")


# On the frozen die the tile height is fixed, so a larger tile takes
# width from the west block. The core width is the grid width nearest
# to 58% of the area with tap cells.
def widened_tile(cell_area, core_height, spine):
    exact = cell_area / (TILE_UTILIZATION * core_height)
    low = down(exact, TILE_GRID_UM)
    high = up(exact, TILE_GRID_UM)
    core_width = low if exact - low <= high - exact else high
    plan = outline(core_width + 2 * TILE_MARGIN_UM,
                   core_height + 2 * TILE_MARGIN_UM, spine)
    if not plan["fits"]:
        fail(f"a {core_width:.3f} um tile core does not fit the frozen die")
    return exact, core_width, plan


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--top-rtl", default="rtl/ptc.sv")
    parser.add_argument("--tile-rtl", default="rtl/ptc_tile.sv")
    parser.add_argument("--tile-cell-area", type=float, default=ROUTED_TILE_CELL_AREA_UM2)
    parser.add_argument("--top-cell-area", type=float, default=PLACED_TOP_CELL_AREA_UM2)
    args = parser.parse_args()

    interface = read_text(args.interface)
    top_rtl = read_text(args.top_rtl)
    tile_rtl = read_text(args.tile_rtl)

    # NTAPS and port widths, interface against RTL
    ntaps = parameter_default(top_rtl, "the top RTL")
    if parameter_default(tile_rtl, "the tile RTL") != ntaps:
        fail("the tile's NTAPS default differs from the top's")
    tile = tile_ports(interface, ntaps)
    rtl_tile = rtl_port_widths(tile_rtl, {"NTAPS": ntaps})
    if set(rtl_tile) != set(tile):
        fail(f"tile ports differ between interface and RTL: {sorted(set(rtl_tile) ^ set(tile))}")
    for port, bits in tile.items():
        if rtl_tile[port] != bits:
            fail(f"tile port {port} is {bits} bits in the interface and {rtl_tile[port]} in the RTL")
    top = top_ports(interface)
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

    # top nets between the blocks
    top_bits, members = top_groups(block_crossings(top_rtl, ntaps))
    print("Top nets between west and east blocks")
    for group, bits in top_bits.items():
        print(f"  {group:28s} {bits:5d}")
        for member in members[group]:
            print(f"    {member}")
    print()

    # spine
    groups, table, totals = cut_counts(tile, ntaps, top_bits)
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
    tile_pins = sum(tile.values())
    core_width, core_height, plan = frozen_tile(args.tile_cell_area, spine, tile_pins)
    tile_width = plan["tile_width"]
    tile_height = plan["tile_height"]
    print("Tile")
    print(f"  routed cell area             {args.tile_cell_area:8.1f} um2")
    print(f"  core area at 58%             {args.tile_cell_area / TILE_UTILIZATION:8.1f} um2")
    print(f"  core width                   {core_width:8.3f} um  ({round(core_width / TILE_GRID_UM)} grid steps)")
    print(f"  core height                  {core_height:8.2f} um  ({round(core_height / ROW_UM)} rows)")
    print(f"  core aspect                  {core_height / core_width:8.3f}")
    print(f"  utilization                  {100 * args.tile_cell_area / (core_width * core_height):8.2f} %")
    print(f"  outline, margin {TILE_MARGIN_UM} um      {tile_width:8.3f} x {tile_height:.3f} um"
          f"  ({round(tile_height / ROW_UM)} rows)")
    print(f"  signal pins                  {tile_pins:8d}")
    print(f"  pin pitch on spine edge      {tile_width / tile_pins:8.3f} um")
    print()

    # die and keep-out
    width = plan["width"]
    height = plan["height"]
    keepout = plan["keepout"]
    print("Die and keep-out")
    print(f"  H = 2h + s                   {height:8.2f} um")
    print(f"  W = 2H                       {width:8.2f} um")
    print(f"  die area                     {width * height:8.0f} um2")
    print(f"  keep-out width WH/(10h)      {plan['keepout_exact']:8.3f} um")
    print(f"  keep-out width on site grid  {keepout:8.3f} um")
    print(f"  keep-out x                   {plan['keepout_x']:8.3f} .. {width:.3f} um")
    print(f"  keep-out y                   {plan['keepout_y']:8.3f} .. {height:.3f} um")
    print(f"  keep-out share of die        {100 * keepout * tile_height / (width * height):8.3f} %")
    print()

    # tile field and blocks
    west = plan["west"]
    channel = plan["channel"]
    print("Tile field and blocks")
    print(f"  channel                      {channel:8.3f} um")
    print(f"  tile field width             {plan['field']:8.3f} um")
    print(f"  west block width             {west:8.3f} um")
    print(f"  logic strip beside SRAMs     {west - SRAM_WIDTH_UM:8.3f} um")
    print(f"  gap, field to east block     {plan['east_gap']:8.3f} um")
    for col in range(TILE_COLUMNS):
        x = west + col * plan["pitch"]
        print(f"  column {col} x                   {x:8.3f} .. {x + tile_width:.3f} um")
    print(f"  south row y                  {0:8.3f} .. {tile_height:.3f} um")
    print(f"  spine y                      {tile_height:8.3f} .. {plan['keepout_y']:.3f} um")
    print(f"  north row y (MX)             {plan['keepout_y']:8.3f} .. {height:.3f} um")
    print(f"  east block                   {keepout:8.3f} x {plan['keepout_y']:.3f} um")
    clock_x = west + 2 * tile_width + 1.5 * channel
    print(f"  clk channel centre x         {clock_x:8.3f} um  (die middle {width / 2:.3f})")
    print(f"  feeder run to column 3       {plan['feeder_run']:8.1f} um")
    print(f"  broadcast run to column 0    {plan['broadcast_run']:8.1f} um")
    print()

    # widened on the frozen die, from run T6
    area = T6_TILE_CELL_AREA_UM2 + TAP_CELL_AREA_UM2
    exact, wide_core, wide = widened_tile(area, core_height, spine)
    print("Tile widened on the frozen die (run T6 area)")
    print(f"  cell area with tap cells     {area:8.1f} um2")
    print(f"  utilization on frozen core   {100 * area / (core_width * core_height):8.2f} %")
    print(f"  core width for 58%           {exact:8.3f} um")
    print(f"  core width on grid           {wide_core:8.3f} um  ({round(wide_core / TILE_GRID_UM)} grid steps)")
    print(f"  utilization                  {100 * area / (wide_core * core_height):8.2f} %")
    print(f"  outline                      {wide['tile_width']:8.3f} x {wide['tile_height']:.3f} um")
    print(f"  die                          {wide['width']:8.3f} x {wide['height']:.3f} um")
    print(f"  channel                      {wide['channel']:8.3f} um")
    print(f"  west block width             {wide['west']:8.3f} um")
    print(f"  logic strip beside SRAMs     {wide['west'] - SRAM_WIDTH_UM:8.3f} um")
    print(f"  gap, field to east block     {wide['east_gap']:8.3f} um")
    for col in range(TILE_COLUMNS):
        x = wide["west"] + col * wide["pitch"]
        print(f"  column {col} x                   {x:8.3f} .. {x + wide['tile_width']:.3f} um")
    wide_clock_x = wide["west"] + 2 * wide["tile_width"] + 1.5 * wide["channel"]
    print(f"  clk channel centre x         {wide_clock_x:8.3f} um")
    print(f"  feeder run to column 3       {wide['feeder_run']:8.1f} um")
    print(f"  broadcast run to column 0    {wide['broadcast_run']:8.1f} um")
    print(f"  broadcast run to column 1    {wide['broadcast_run'] - wide['pitch']:8.1f} um")
    print(f"  pin pitch on spine edge      {wide['tile_width'] / tile_pins:8.3f} um")
    print()

    # as built, from the synthesized area
    built = outline(*BUILT_TILE_UM, BUILT_SPINE_UM)
    print("As built (tile sized from synthesized area)")
    print(f"  tile                         {built['tile_width']:8.3f} x {built['tile_height']:.3f} um")
    print(f"  spine                        {built['spine']:8.2f} um")
    print(f"  die                          {built['width']:8.3f} x {built['height']:.3f} um")
    print(f"  keep-out                     {built['keepout']:8.3f} x {built['tile_height']:.3f} um "
          f"from x = {built['keepout_x']:.3f}")
    print(f"  channel                      {built['channel']:8.3f} um")
    print(f"  west block width             {built['west']:8.3f} um")
    print(f"  feeder run to column 3       {built['feeder_run']:8.1f} um")
    print(f"  broadcast run to column 0    {built['broadcast_run']:8.1f} um")
    print(f"  die area, frozen less built  {width * height - built['width'] * built['height']:8.0f} um2")
    print()

    # areas
    tiles_area = 2 * TILE_COLUMNS * tile_width * tile_height
    sram_area = SRAM_COUNT * SRAM_WIDTH_UM * SRAM_HEIGHT_UM
    top_area = width * height - tiles_area - keepout * tile_height - sram_area
    print("Areas")
    print(f"  tiles                        {tiles_area:8.0f} um2")
    print(f"  SRAMs                        {sram_area:8.0f} um2")
    print(f"  keep-out                     {keepout * tile_height:8.0f} um2")
    print(f"  left for the top's cells     {top_area:8.0f} um2")
    print(f"  top cells, placed            {args.top_cell_area:8.0f} um2")
    print()

    # SRAM column
    gap = round(SRAM_GAP_UM / ROW_UM) * ROW_UM
    column_height = SRAM_COUNT * SRAM_HEIGHT_UM + (SRAM_COUNT - 1) * gap
    centre = tile_height + spine / 2
    bottom = round((centre - column_height / 2) / ROW_UM) * ROW_UM
    print("SRAM column (pins east)")
    for position, (index, orient) in enumerate(SRAM_STACK):
        y = bottom + position * (SRAM_HEIGHT_UM + gap)
        print(f"  SRAM {index} origin, {orient:<4}          {0:8.3f}, {y:.3f} um")
    print(f"  column top                   {bottom + column_height:8.3f} um")
    print()

    # pins
    lengths = {"west": height, "east": plan["keepout_y"],
               "north": west, "south": width}
    print("Top pins")
    for edge, count in edges.items():
        print(f"  {edge:6s} {count:5d} pins on {lengths[edge]:7.2f} um, "
              f"pitch {lengths[edge] / count:6.3f} um")
    for col in range(TILE_COLUMNS - 1):
        x = west + (col + 1) * tile_width + col * channel
        print(f"  channel {col}|{col + 1} foot              {x:8.3f} .. {x + channel:.3f} um")


if __name__ == "__main__":
    main()
