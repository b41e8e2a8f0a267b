#!/usr/bin/env python3
# ============================================================================
# floorplan.py
# Tile and top outlines derived from synthesis
# ============================================================================

import argparse
import json
import re
from pathlib import Path

PLATFORM = Path("/opt/orfs/flow/platforms/asap7")

# ----------------------------------------------------------------------------
# Targets and grids
# ----------------------------------------------------------------------------

TILE_UTILIZATION = 0.58
TOP_UTILIZATION  = 0.52
ASPECT_TARGET    = 1.3

SITE_WIDTH  = 0.054
ROW_HEIGHT  = 0.27
TILE_X_GRID = 0.432     # common multiple of the site and the M5 track pitch

TILE_MARGIN_X = 0.432
TILE_MARGIN_Y = 0.54
TOP_MARGIN_X  = 2.16
TOP_MARGIN_Y  = 2.16

COLUMN_CHANNEL = 4.32   # between tile columns
# Between tile rows and below the last row. The channels were 5.94 um, to
# carry each row's results east on M4 and M6 alone. Once the tile's
# abstract gave the top its free M5 and M6 tracks (flow/abstract_obs.py),
# global routing still overflowed, almost all of it horizontally in the
# 10.8 um band (run top_route_2). The channels are therefore cut to the
# eight rows that their buffers need, and the band takes the height.
ROW_CHANNEL    = 2.16
PIN_CHANNEL    = 11.016 # beside each SRAM's pin edge
# The t and L/D macros have 140 pins on their edge, against 523 on a
# 64 x 256 macro, so their channels carry little. With every channel
# 11.88 um wide, global routing overflowed only in the two facing channels
# of the V group, where all four V macros' read data turn into the band for
# the one V capture register (runs top_route_14 and 15). Their width goes
# to the V channels.
CHANNEL_OF     = {"t": 5.4, "ld": 5.4}
SRAM_HALO      = 1.08
TIER_GAP       = 2.16
WINDOW_WIDTH   = 4.32   # reserved sites for clock buffers and repeaters

# Every fakeram pin is centred 0.012 um above a multiple of the M4 pitch in
# its master, as the die's M4 tracks are, so each macro's origin is put on
# that pitch. On the row grid alone (389.88 um) every pin lay half a track
# off, and detailed routing found no path to the pins of the R0 macros
# (DRT-0418 and DRT-0255, run top_route_9).
M4_PITCH = 0.048

# The outline is fixed at the second RTL freeze (W = 16). Inside it, the
# band takes whatever height the SRAM row and the tile array leave, which
# must not be less than the height that its cells and buses need. None
# derives it afresh. The die was 511.92 x 394.2 um with a band sized for
# its buses alone; it is 9.45 um higher since the band is sized for its
# measured routing demand (BAND_ROUTED_DEMAND below). The tile is unchanged.
FROZEN_DIE = (511.92, 403.65)

# The tile width of the frozen outline, the one that the search below found
# nearest the target aspect ratio. None takes the search's width.
TILE_WIDTH = 118.8

# Placement repair buffers the spines that leave the band for the tiles,
# which grew the band's cell area 1.58 times in run top_place_5 (2,515 um²
# synthesized, 3,981 um² placed). The band is sized for its placed cells at
# 65%, which leaves room for the clock tree and hold repair.
BAND_REPAIR_GROWTH = 1.58
BAND_PLACED_UTILIZATION = 0.65

WEST_STRIP_MIN  = 2.16
# The output FIFO and the merge lanes take about 1,400 um² with their read
# and beat muxes. In a 6.9 um column they spread over 230 um, and their
# selects missed the cycle by 250 to 470 ps (runs top_place_6 and 7), so
# the column is made wide enough to hold them within about 90 um.
EAST_COLUMN_MIN = 17.28
BAND_MIN        = 2.16

# Every bus of the band crosses the centre cut once: the fill write data
# and its controls, the V quarter, the row preload data with its write
# enables, and the t codes and masks of the eight tiles on the far side of
# the t macros. Their tracks are M4 and M6, since M2 serves the cells' pins,
# and global routing is held to 70% of them.
BAND_BUS_NETS  = (256 + 3) + (128 + 4) + (128 + 3 + 16) + (64 + 16)
BAND_TRACKS_UM = 1 / 0.048 + 1 / 0.064
BAND_BUS_USE   = 0.70

# The buses are not the band's whole routing demand: its own local nets
# and the pin access of its cells take tracks too. The global route of run
# top_route_27 (a 24.3 um band sized for the buses alone), repeated with
# the platform's layer adjustment of 0.25, which detailed routing needs for
# pin access, left the band's worst gcell column (x = 121.4 um, among the
# row capture and column drive nets) 88 tracks over its capacity of about
# 42.6 gcells of 19.3 tracks: a demand of 1.107 times the capacity. Its
# detailed route, run with less kept back, did not converge (run
# top_route_25). The band is sized for that demand at 80% of the capacity.
BAND_ROUTED_HEIGHT = 24.3
BAND_ROUTED_DEMAND = (42.6 * 19.3 + 88) / (42.6 * 19.3)
BAND_ROUTE_USE     = 0.80

# One row, west to east: dO and L/D, then V, then t. Each memory's macros
# stand together on one side of V, so every band bus has one source and
# runs one way. With dO at both ends and t on both sides of V, the row and
# t buses would cross the centre cut twice. Where the row is wider than the
# core, tier A holds dO and V and tier B holds L/D and t below it.
ROW = ["do 0 0", "do 0 1", "do 1 0", "do 1 1", "ld", "v 0 0", "v 0 1", "v 1 0", "v 1 1",
       "t 0 0", "t 0 1", "t 1 0", "t 1 1"]
TIER_A = ["do 0 0", "do 0 1", "do 1 0", "do 1 1", "v 0 0", "v 0 1", "v 1 0", "v 1 1"]
TIER_B = ["ld", "t 0 0", "t 0 1", "t 1 0", "t 1 1"]
MASTERS = {"v": "fakeram7_64x256", "do": "fakeram7_64x256",
           "t": "fakeram_256x64", "ld": "fakeram7_128x64"}

# Top modules by region, as instantiated in abt_top
WEST_MODULES = ["u_ring"]
EAST_MODULES = ["u_merge", "u_output_fifo"]


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_up(value, grid):
    steps = int(value / grid - 1e-9) + 1
    return round(steps * grid, 4)


# ----------------------------------------------------------------------------
# Reading the kit and the reports
# ----------------------------------------------------------------------------

def lef_size(path, macro):
    text = path.read_text()
    block = re.search(rf"MACRO {macro}\b(.*?)END {macro}\b", text, re.S)
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1)).groups()
    return float(width), float(height)


def cell_area(name):
    flavour = name.rsplit("_", 1)[1]
    lef = PLATFORM / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"
    width, height = lef_size(lef, name)
    return width * height


def module_areas(stat_path):
    """Area of each module in a Yosys stat report, submodules included."""
    hierarchy = stat_path.read_text().split("=== design hierarchy ===")[1]
    areas = {}
    for match in re.finditer(r"^\s+\d+\s+([\d.E+]+)\s+(\S+)\s*$", hierarchy, re.M):
        areas[match.group(2)] = float(match.group(1))
    return areas


def top_module_area(stat_path, design):
    match = re.search(rf"Chip area for top module '\\{design}': ([\d.]+)", stat_path.read_text())
    return float(match.group(1))


def flop_counts(netlist_path):
    """Flip-flops of each master in a synthesized netlist."""
    counts = {}
    for master in re.findall(r"^\s*(DFFHQNx\d_ASAP7_75t_\w+)\s", netlist_path.read_text(), re.M):
        counts[master] = counts.get(master, 0) + 1
    return counts


def scan_increment(counts):
    """Extra area once every DFFHQN becomes the SDFH of the same drive."""
    extra = 0.0
    for master, count in counts.items():
        scan_master = master.replace("DFFHQN", "SDFH")
        extra += count * (cell_area(scan_master) - cell_area(master))
    return extra


# ----------------------------------------------------------------------------
# Derivation
# ----------------------------------------------------------------------------

def sram_tier(names, sizes, channels=None):
    """Slots of one tier, pins facing the die centre, with their channels."""
    slots = []
    x = 0.0
    for index, name in enumerate(names):
        channel = (channels or {}).get(name, PIN_CHANNEL)
        width, height = sizes[MASTERS[name.split()[0]]]
        west_half = index < len(names) / 2
        if west_half:
            slots.append({"name": name, "x": x, "width": width, "height": height, "orient": "MY",
                          "channel": [x + width, x + width + channel]})
        else:
            slots.append({"name": name, "x": x + channel, "width": width, "height": height,
                          "orient": "R0", "channel": [x, x + channel]})
        x += snap_up(width + channel, SITE_WIDTH)
    return slots, x, max(slot["height"] for slot in slots)


def outline(tile_width, tile_core, regions, sizes):
    tile_height = snap_up(tile_core / (tile_width - 2 * TILE_MARGIN_X) + 2 * TILE_MARGIN_Y, 2 * ROW_HEIGHT)
    array_width = 4 * tile_width + 3 * COLUMN_CHANNEL
    array_height = 4 * tile_height + 4 * ROW_CHANNEL

    west = snap_up(max(WEST_STRIP_MIN, regions["west"] / array_height), TILE_X_GRID)
    east = snap_up(max(EAST_COLUMN_MIN, regions["east"] / array_height), TILE_X_GRID)
    core_width = west + array_width + east

    tiers = [sram_tier(ROW, sizes)]
    if tiers[0][1] > core_width - 2 * SRAM_HALO:
        tiers = [sram_tier(TIER_A, sizes), sram_tier(TIER_B, sizes)]
    if max(width for _, width, _ in tiers) > core_width - 2 * SRAM_HALO:
        return None

    # Spare width widens the V macros' pin channels, so that no open area
    # is left beside the SRAMs where the top's cells would sit far from the
    # band. The t and L/D macros' channels are narrowed to what their pins
    # need and give their width to V too.
    widened = []
    for slots, width, height in tiers:
        names = [slot["name"] for slot in slots]
        narrowed = sum(PIN_CHANNEL - CHANNEL_OF.get(name.split()[0], PIN_CHANNEL) for name in names)
        widening = [name for name in names if name.split()[0] == "v"]
        spare = (core_width - 2 * SRAM_HALO - width + narrowed) / max(1, len(widening))
        channels = {}
        for name in names:
            kind = name.split()[0]
            if kind == "v":
                channels[name] = int((PIN_CHANNEL + spare) / SITE_WIDTH) * SITE_WIDTH - SITE_WIDTH
            else:
                channels[name] = CHANNEL_OF.get(kind, PIN_CHANNEL)
        widened.append(sram_tier(names, sizes, channels))
    tiers = widened
    sram_height = sum(height for _, _, height in tiers) + TIER_GAP * (len(tiers) - 1) + SRAM_HALO

    # The windows and any spare area of the strips are left out, because
    # band cells cannot use them.
    band_cells = regions["band"] * TOP_UTILIZATION
    band = snap_up(max(BAND_MIN, band_cells * BAND_REPAIR_GROWTH / BAND_PLACED_UTILIZATION / core_width,
                       BAND_BUS_NETS / (BAND_TRACKS_UM * BAND_BUS_USE),
                       BAND_ROUTED_HEIGHT * BAND_ROUTED_DEMAND / BAND_ROUTE_USE), ROW_HEIGHT)
    core_height = round(snap_up(sram_height, ROW_HEIGHT) + band + array_height, 4)

    return {"tile_width": tile_width, "tile_height": tile_height,
            "array_width": array_width, "array_height": array_height,
            "west": west, "east": east, "band": band,
            "core_width": core_width, "core_height": core_height,
            "die_width": round(core_width + 2 * TOP_MARGIN_X, 4),
            "die_height": round(core_height + 2 * TOP_MARGIN_Y, 4),
            "sram_height": snap_up(sram_height, ROW_HEIGHT), "tiers": tiers}


def place_top(plan):
    """Absolute positions of macros, tiles, blockages and windows."""
    x0, y0 = TOP_MARGIN_X, TOP_MARGIN_Y
    core_top = y0 + plan["core_height"]
    centre = x0 + plan["core_width"] / 2

    srams, blockages = {}, []
    y = core_top
    for slots, width, height in plan["tiers"]:
        y -= height
        y_row = snap(y, ROW_HEIGHT) if snap(y, ROW_HEIGHT) <= y else snap(y - ROW_HEIGHT / 2, ROW_HEIGHT)
        y_macro = y_row if abs(snap(y_row, M4_PITCH) - y_row) < 1e-6 else snap_up(y_row, M4_PITCH)
        if y_macro > y + 1e-6:
            raise SystemExit(f"floorplan: no M4 track position for the SRAM tier between {y_row} and {y} um")
        left = snap(centre - width / 2, SITE_WIDTH)
        for slot in slots:
            srams[slot["name"]] = {"master": MASTERS[slot["name"].split()[0]],
                                   "x": snap(left + slot["x"], SITE_WIDTH),
                                   "y": y_macro, "orient": slot["orient"],
                                   "channel": [round(left + edge, 4) for edge in slot["channel"]]}
        # The row's blockage leaves out the macros themselves, because the
        # placer counts an overlap of a blockage and a macro twice.
        # It spans the core's width, so that the slivers left beside the
        # row's ends hold no cells.
        row = [x0, round(y_row - SRAM_HALO, 4),
               round(x0 + plan["core_width"], 4), round(y + height, 4)]
        edges = [row[0]]
        for slot in sorted(slots, key=lambda item: item["x"]):
            macro_left = snap(left + slot["x"], SITE_WIDTH)
            macro_right = round(macro_left + slot["width"], 4)
            blockages.append({"kind": "sram channel", "box": [edges[-1], row[1], macro_left, row[3]]})
            blockages.append({"kind": "sram halo", "box": [macro_left, row[1], macro_right, y_macro]})
            if y_macro + slot["height"] < row[3] - 1e-6:
                blockages.append({"kind": "sram halo", "box": [macro_left, round(y_macro + slot["height"], 4),
                                                                macro_right, row[3]]})
            edges.append(macro_right)
        blockages.append({"kind": "sram channel", "box": [edges[-1], row[1], row[2], row[3]]})
        y = y_row - TIER_GAP

    array_left = x0 + plan["west"]
    array_top = core_top - plan["sram_height"] - plan["band"]
    tiles = {}
    for row in range(4):
        for column in range(4):
            tile_x = array_left + column * (plan["tile_width"] + COLUMN_CHANNEL)
            tile_y = array_top - (row + 1) * plan["tile_height"] - row * ROW_CHANNEL
            tiles[f"{row} {column}"] = {"x": round(tile_x, 4), "y": round(tile_y, 4), "orient": "R0"}

    # Plain channels are blocked, apart from the windows at every crossing
    # and above or below each tile's centre.
    windows = []
    column_lefts = [array_left + column * (plan["tile_width"] + COLUMN_CHANNEL) for column in range(4)]
    for row in range(4):
        channel_top = tiles[f"{row} 0"]["y"]
        channel_bottom = round(channel_top - ROW_CHANNEL, 4)
        for column in range(4):
            middle = column_lefts[column] + plan["tile_width"] / 2
            windows.append([snap(middle - WINDOW_WIDTH / 2, SITE_WIDTH), channel_bottom,
                            snap(middle + WINDOW_WIDTH / 2, SITE_WIDTH), channel_top])
            if column < 3 and row < 3:
                crossing = column_lefts[column] + plan["tile_width"]
                windows.append([snap(crossing - WINDOW_WIDTH / 2, SITE_WIDTH), channel_bottom,
                                snap(crossing + COLUMN_CHANNEL + WINDOW_WIDTH / 2, SITE_WIDTH), channel_top])
        spans = [[array_left, channel_bottom, array_left + plan["array_width"], channel_top]]
        for window in sorted(windows, key=lambda box: box[0]):
            if window[1] != channel_bottom:
                continue
            last = spans.pop()
            spans.append([last[0], last[1], window[0], last[3]])
            spans.append([window[2], last[1], last[2], last[3]])
        blockages += [{"kind": "row channel", "box": [round(value, 4) for value in span]} for span in spans]

    for column in range(3):
        left = column_lefts[column] + plan["tile_width"]
        for row in range(4):
            tile = tiles[f"{row} {column}"]
            blockages.append({"kind": "column channel",
                              "box": [round(left, 4), tile["y"], round(left + COLUMN_CHANNEL, 4),
                                      round(tile["y"] + plan["tile_height"], 4)]})

    return srams, tiles, blockages, windows


def regions_boxes(plan):
    """Band, west strip and east column, open to the top's own cells."""
    x0, y0 = TOP_MARGIN_X, TOP_MARGIN_Y
    array_top = y0 + plan["core_height"] - plan["sram_height"] - plan["band"]
    array_bottom = array_top - plan["array_height"]
    east_left = x0 + plan["west"] + plan["array_width"]
    boxes = {"band": [x0, array_top, x0 + plan["core_width"], array_top + plan["band"]],
             "west": [x0, array_bottom, x0 + plan["west"], array_top],
             "east": [east_left, array_bottom, x0 + plan["core_width"], array_top]}
    return {name: [round(value, 4) for value in box] for name, box in boxes.items()}


def write(path, text):
    """Write only a changed file, so that make sees the date of the content."""
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def tcl_data(path, plan, srams, tiles, blockages, windows):
    lines = [f"set abt_core {{{TOP_MARGIN_X} {TOP_MARGIN_Y} "
             f"{round(TOP_MARGIN_X + plan['core_width'], 4)} {round(TOP_MARGIN_Y + plan['core_height'], 4)}}}",
             f"set abt_tile_size {{{plan['tile_width']} {plan['tile_height']}}}",
             f"set abt_array_height {plan['array_height']}",
             f"set abt_west_strip {plan['west']}",
             f"set abt_east_column {plan['east']}",
             "set abt_regions {}",
             *[f"dict set abt_regions {name} {{{' '.join(str(value) for value in box)}}}"
               for name, box in regions_boxes(plan).items()],
             "set abt_srams {}"]
    for name, slot in srams.items():
        lines.append(f"dict set abt_srams {{{name}}} {{{slot['master']} {slot['x']} {slot['y']} {slot['orient']}}}")
    lines.append("set abt_tiles {}")
    for name, slot in tiles.items():
        lines.append(f"dict set abt_tiles {{{name}}} {{{slot['x']} {slot['y']} {slot['orient']}}}")
    for variable, kinds in (("abt_blockages", ("sram channel", "sram halo")),
                            ("abt_channel_blockages", ("row channel", "column channel"))):
        lines.append(f"set {variable} {{")
        lines += [f"  {{{' '.join(str(value) for value in blockage['box'])}}}"
                  for blockage in blockages if blockage["kind"] in kinds]
        lines.append("}")
    lines.append("set abt_windows {")
    lines += [f"  {{{' '.join(str(value) for value in window)}}}" for window in windows]
    lines.append("}")
    write(path, "\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-stat", type=Path, required=True)
    parser.add_argument("--tile-netlist", type=Path, required=True)
    parser.add_argument("--top-stat", type=Path, required=True)
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    sizes = {name: lef_size(PLATFORM / "lef" / f"{name}.lef", name) for name in set(MASTERS.values())}

    # Tile
    tile_flops = flop_counts(arguments.tile_netlist)
    tile_cells = top_module_area(arguments.tile_stat, "abt_tile") + scan_increment(tile_flops)
    tile_core = tile_cells / TILE_UTILIZATION

    # Top regions, with the SRAM area taken out of the synthesized total
    areas = module_areas(arguments.top_stat)
    top_total = top_module_area(arguments.top_stat, "abt_top")
    sram_cells = sum(area for name, area in areas.items() if name.startswith("abt_sram_"))
    top_flops = flop_counts(arguments.top_netlist)
    top_cells = top_total - sram_cells + scan_increment(top_flops)
    scale = top_cells / (top_total - sram_cells)

    def region(instances):
        return sum(area for name, area in areas.items()
                   if any(name.endswith(f"abt_top.{instance}") for instance in instances)) * scale

    regions = {"west": region(WEST_MODULES) / TOP_UTILIZATION,
               "east": region(EAST_MODULES) / TOP_UTILIZATION}
    regions["band"] = top_cells / TOP_UTILIZATION - regions["west"] - regions["east"]

    # The tile width that brings the die nearest the target aspect ratio
    best = None
    tile_width = 30 * TILE_X_GRID
    while tile_width < 600 * TILE_X_GRID:
        plan = outline(round(tile_width, 4), tile_core, regions, sizes)
        if plan is not None and 0.4 <= plan["tile_width"] / plan["tile_height"] <= 2.5:
            error = abs(plan["die_width"] / plan["die_height"] - ASPECT_TARGET)
            if best is None or error < best[0]:
                best = (error, plan)
        tile_width += TILE_X_GRID
    print(f"floorplan: nearest {ASPECT_TARGET}:1 with a tile {best[1]['tile_width']} um wide, "
          f"aspect {best[1]['die_width'] / best[1]['die_height']:.4f}")
    plan = outline(TILE_WIDTH, tile_core, regions, sizes) if TILE_WIDTH else best[1]
    if FROZEN_DIE is not None:
        if abs(plan["die_width"] - FROZEN_DIE[0]) > 1e-6:
            raise SystemExit(f"floorplan: die width {plan['die_width']} um differs from the frozen {FROZEN_DIE[0]} um")
        core_height = round(FROZEN_DIE[1] - 2 * TOP_MARGIN_Y, 4)
        band = round(core_height - plan["sram_height"] - plan["array_height"], 4)
        if band < plan["band"] - 1e-6:
            raise SystemExit(f"floorplan: the frozen outline leaves the band {band} um, "
                             f"less than the {plan['band']} um that its cells need")
        print(f"floorplan: frozen outline, band {band} um (its cells need {plan['band']} um)")
        plan.update(band=band, core_height=core_height, die_height=FROZEN_DIE[1])
    srams, tiles, blockages, windows = place_top(plan)

    arguments.out.mkdir(parents=True, exist_ok=True)
    tile_die = [0, 0, plan["tile_width"], plan["tile_height"]]
    tile_core_box = [TILE_MARGIN_X, TILE_MARGIN_Y,
                     round(plan["tile_width"] - TILE_MARGIN_X, 4), round(plan["tile_height"] - TILE_MARGIN_Y, 4)]
    write(arguments.out / "abt_tile.mk",
        f"export DIE_AREA  = {' '.join(map(str, tile_die))}\n"
        f"export CORE_AREA = {' '.join(map(str, tile_core_box))}\n")
    top_die = [0, 0, plan["die_width"], plan["die_height"]]
    top_core = [TOP_MARGIN_X, TOP_MARGIN_Y, round(TOP_MARGIN_X + plan["core_width"], 4),
                round(TOP_MARGIN_Y + plan["core_height"], 4)]
    write(arguments.out / "abt_top.mk",
        f"export DIE_AREA  = {' '.join(map(str, top_die))}\n"
        f"export CORE_AREA = {' '.join(map(str, top_core))}\n")
    tcl_data(arguments.out / "abt_top.tcl", plan, srams, tiles, blockages, windows)

    blocked = sum((box[2] - box[0]) * (box[3] - box[1]) for box in (item["box"] for item in blockages))
    macro_footprints = 16 * plan["tile_width"] * plan["tile_height"]
    macro_footprints += sum(sizes[slot["master"]][0] * sizes[slot["master"]][1] for slot in srams.values())
    core_area = plan["core_width"] * plan["core_height"]
    window_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in windows)
    open_area = core_area - blocked - macro_footprints - window_area
    open_regions = sum((box[2] - box[0]) * (box[3] - box[1]) for box in regions_boxes(plan).values())
    if abs(open_area - open_regions) > 1.0:
        raise SystemExit(f"floorplan: open area {open_area:.1f} um2 differs from the regions' {open_regions:.1f} um2")
    summary = {
        "tile_cell_area": round(tile_cells, 1), "tile_flops": sum(tile_flops.values()),
        "tile_core_area": round((tile_core_box[2] - tile_core_box[0]) * (tile_core_box[3] - tile_core_box[1]), 1),
        "tile_utilization": round(tile_cells / ((tile_core_box[2] - tile_core_box[0]) * (tile_core_box[3] - tile_core_box[1])), 4),
        "top_cell_area": round(top_cells, 1), "top_flops": sum(top_flops.values()),
        "region_open_area": {name: round(value, 1) for name, value in regions.items()},
        "top_open_area": round(open_area, 1),
        "top_window_area": round(window_area, 1),
        "top_utilization": round(top_cells / open_area, 4),
        "aspect": round(plan["die_width"] / plan["die_height"], 4),
        "plan": {key: value for key, value in plan.items() if key != "tiers"},
        "tiers": len(plan["tiers"]),
        "srams": srams, "tiles": tiles, "blockages": blockages, "windows": windows,
        "regions": regions_boxes(plan),
        "tile_die": tile_die, "tile_core": tile_core_box, "top_die": top_die, "top_core": top_core,
    }
    write(arguments.out / "abt_top.json", json.dumps(summary, indent=1) + "\n")
    print(json.dumps({key: value for key, value in summary.items()
                      if key not in ("srams", "tiles", "blockages", "windows")}, indent=1))


if __name__ == "__main__":
    main()
