# ============================================================================
# check_floorplan.py
# Placed design held to the floorplan targets
# ============================================================================

import json
import re
import sys
import tomllib
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION = {"abt_tile": (0.56, 0.72), "abt_top": (0.44, 0.72)}
# Repeaters, clock buffers and the scan lockup latches between tiles
BUFFER_MASTERS = r"^(BUF|INV|HB|TAPCELL|DLL)"
CHANNEL_MAX = 12.0
PIN_CHANNEL_MIN = 11.0
# The t and L/D macros have 140 pins on their edge (floorplan document section 3.2)
PIN_CHANNEL_SMALL = 5.4
TOP_LAYER = {"abt_tile": "M6", "abt_top": "M7"}
SUPPLY_PIN_LAYER = {"abt_tile": "M6", "abt_top": "M9"}
TILE_INPUTS_NORTH = True

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(block, box):
    return [microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(0.0, width) * max(0.0, height)


def pin_edge(block, bterm, die):
    """The die edge that a port's pin lies on."""
    for pin in bterm.getBPins():
        left, bottom, right, top = box_of(block, pin.getBBox())
        distances = {"west": left - die[0], "east": die[2] - right,
                     "south": bottom - die[1], "north": die[3] - top}
        return min(distances, key=distances.get)
    return None


def pin_layers(bterm):
    return {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}


def config_value(level, name):
    text = (ROOT / "flow" / level / "config.mk").read_text()
    return re.search(rf"^export {name}\s*=\s*(\S+)", text, re.M).group(1)


# ----------------------------------------------------------------------------
# Checks common to both levels
# ----------------------------------------------------------------------------

def check_utilization(level, block, core, open_area, inside=None):
    cells = [inst for inst in block.getInsts()
             if inst.getMaster().getType() == "CORE" and not inst.getMaster().getName().startswith("TAPCELL")
             and (inside is None or inside(inst))]
    area = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
               for inst in cells)
    utilization = area / open_area
    low, high = UTILIZATION[level]
    message = f"utilization {utilization:.3f} ({area:.0f} um2 over {open_area:.0f} um2), bounds {low} to {high}"
    passed(message) if low <= utilization <= high else fail(message)


def check_layers(level, block):
    limits = tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())
    locked = limits["routing"]["top_layer"]
    flow = config_value(level, "MAX_ROUTING_LAYER")
    message = f"routing top layer {flow} in the flow, {locked} locked, {TOP_LAYER[level]} planned"
    passed(message) if flow == locked == TOP_LAYER[level] else fail(message)

    order = [f"M{number}" for number in range(1, 10)]
    high = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
            and any(order.index(layer) > order.index(locked) for layer in pin_layers(bterm))]
    message = f"{len(high)} signal pins above {locked}"
    passed(message) if not high else fail(f"{message}: {high[:5]}")

    supply = {layer for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
              for layer in pin_layers(bterm)}
    message = f"supply pins on {sorted(supply)}, planned {SUPPLY_PIN_LAYER[level]}"
    passed(message) if supply == {SUPPLY_PIN_LAYER[level]} else fail(message)


def check_scan_flops(block):
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName())]
    message = f"{len(plain)} flip-flops without scan"
    passed(message) if not plain else fail(f"{message}: {plain[:3]}")


def check_pin_sides(block, die, sides):
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        expected = next((side for pattern, side in sides if re.fullmatch(pattern, name)), None)
        actual = pin_edge(block, bterm, die)
        if expected is None or actual != expected:
            wrong.append(f"{name} on {actual}, planned {expected}")
    message = f"{len(wrong)} pins off their planned edge"
    passed(message) if not wrong else fail(f"{message}: {wrong[:5]}")


def check_supplies(block):
    """Every supply pin of every instance is on a supply net."""
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != iterm.getSigType():
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    message = f"{len(loose)} supply pins off their supply net"
    passed(message) if not loose else fail(f"{message}: {loose[:5]}")


def check_macros(block):
    """Macros are placed, fixed, inside the core and clear of each other."""
    core = box_of(block, block.getCoreArea())
    macros = [inst for inst in block.getInsts() if inst.getMaster().getType().startswith("BLOCK")]
    illegal = []
    for inst in macros:
        box = box_of(block, inst.getBBox())
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            illegal.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            illegal.append(f"{inst.getName()} leaves the core")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if overlap(box_of(block, first.getBBox()), box_of(block, second.getBBox())) > 1e-6:
                illegal.append(f"{first.getName()} overlaps {second.getName()}")
    message = f"{len(macros)} macros, {len(illegal)} illegal"
    passed(message) if not illegal else fail(f"{message}: {illegal[:5]}")

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

def check_tile(block):
    die = box_of(block, block.getDieArea())
    core = box_of(block, block.getCoreArea())
    check_utilization("abt_tile", block, core, (core[2] - core[0]) * (core[3] - core[1]))

    inputs = [bterm.getName() for bterm in block.getBTerms() if bterm.getIoType() == "INPUT"]
    sides = [(re.escape(name).replace(r"\[", r"\[").replace(r"\]", r"\]"), "north") for name in inputs]
    sides += [(r"res_.*|scan_out.*", "south")]
    check_pin_sides(block, die, sides)

    clock = block.findBTerm("core_clk")
    left, _, right, _ = box_of(block, clock.getBPins()[0].getBBox())
    offset = abs((left + right) / 2 - (die[0] + die[2]) / 2)
    message = f"core_clk {offset:.2f} um from the centre of the north edge"
    passed(message) if offset <= 1.0 else fail(message)

    check_layers("abt_tile", block)
    check_scan_flops(block)


def check_top(block):
    die = box_of(block, block.getDieArea())
    core = box_of(block, block.getCoreArea())
    plan = json.loads((ROOT / "build/flow/floorplan/abt_top.json").read_text())

    macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    srams = [inst for inst in macros if inst.getMaster().getName().startswith("fakeram")]
    tiles = [inst for inst in macros if inst.getMaster().getName() == "abt_tile"]
    message = f"{len(srams)} SRAMs and {len(tiles)} tiles"
    passed(message) if (len(srams), len(tiles)) == (13, 16) else fail(message)

    # SRAMs: north edge, at the plan's orientation, the pin edge facing the
    # plan's channel, which holds no other macro and is blocked
    blockages = [box_of(block, blockage.getBBox()) for blockage in block.getBlockages()]
    boxes = {inst.getName(): box_of(block, inst.getBBox()) for inst in macros}
    for inst in srams:
        name = inst.getName()
        match = re.search(r"g_pair\\?\[(\d)\\?\]\.g_half\\?\[(\d)\\?\]\.u_(v|t|do)_sram", name)
        role = f"{match.group(3)} {match.group(1)} {match.group(2)}" if match else ("ld" if "u_ld_sram" in name else None)
        if role not in plan["srams"]:
            fail(f"{name} has no place in the plan")
            continue
        slot = plan["srams"][role]
        box = boxes[name]
        orient = inst.getOrient()
        if orient != slot["orient"]:
            fail(f"{name} is {orient}, planned {slot['orient']} so that its pins face its channel")
        left, right = slot["channel"]
        pin_edge = box[2] if orient == "MY" else box[0]
        if min(abs(pin_edge - left), abs(pin_edge - right)) > 0.01:
            fail(f"{name} pin edge at {pin_edge:.3f} um does not border its channel {left} to {right} um")
        channel = [left, box[1], right, box[3]]
        crowded = [other_name for other_name, other in boxes.items() if other_name != name and overlap(channel, other) > 0]
        if crowded:
            fail(f"{name} pin channel holds {crowded}")
        if not any(overlap(channel, blockage) >= 0.99 * overlap(channel, channel) for blockage in blockages):
            fail(f"{name} pin channel is not blocked")
        width = right - left
        minimum = PIN_CHANNEL_MIN if inst.getMaster().getName() == "fakeram7_64x256" else PIN_CHANNEL_SMALL
        if width < minimum - 1e-6:
            fail(f"{name} pin channel {width:.3f} um, under {minimum} um")
        if box[3] < core[3] - 50.0:
            fail(f"{name} is not at the north edge")
    passed("SRAM orientation, pin channels and north edge checked")

    # Tiles: 4 x 4, channels within the limit and blocked
    xs = sorted({round(boxes[inst.getName()][0], 3) for inst in tiles})
    ys = sorted({round(boxes[inst.getName()][1], 3) for inst in tiles})
    width = boxes[tiles[0].getName()][2] - boxes[tiles[0].getName()][0]
    height = boxes[tiles[0].getName()][3] - boxes[tiles[0].getName()][1]
    gaps = [right - left - width for left, right in zip(xs, xs[1:])] + \
           [top - bottom - height for bottom, top in zip(ys, ys[1:])]
    message = f"tile array {len(xs)} x {len(ys)}, channels {min(gaps):.2f} to {max(gaps):.2f} um"
    passed(message) if len(xs) == 4 and len(ys) == 4 and 0 < min(gaps) and max(gaps) <= CHANNEL_MAX else fail(message)

    # Hard blockages over the SRAM row, soft ones (buffers only) over the
    # plain channels
    hard = [box_of(block, blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    soft = [box_of(block, blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    missing = []
    for item in plan["blockages"]:
        present = soft if item["kind"] in ("row channel", "column channel") else hard
        if not any(overlap(item["box"], blockage) >= 0.99 * overlap(item["box"], item["box"]) for blockage in present):
            missing.append(item)
    message = f"{len(hard)} hard and {len(soft)} soft blockages, {len(missing)} of the plan's {len(plan['blockages'])} missing"
    passed(message) if not missing else fail(message)

    # No standard cell in a hard blockage, only buffers in the channels, and
    # the top's own logic inside its regions
    regions = list(plan["regions"].values())
    windows = plan["windows"]
    intruders, strangers, outside = [], [], []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if inst.getMaster().getType() != "CORE" or master.startswith("TAPCELL"):
            continue
        box = box_of(block, inst.getBBox())
        if any(overlap(box, blockage) > 1e-6 for blockage in hard):
            intruders.append(inst.getName())
        if any(overlap(box, channel) > 1e-6 for channel in soft) and not re.match(BUFFER_MASTERS, master):
            strangers.append(inst.getName())
        if re.match(r"^(u_|g_)", inst.getName()) and not re.match(BUFFER_MASTERS, master) and not any(overlap(box, region) > 0.99 * overlap(box, box)
                                                              for region in regions):
            outside.append(inst.getName())
    message = f"{len(intruders)} cells inside hard blockages"
    passed(message) if not intruders else fail(f"{message}: {intruders[:5]}")
    message = f"{len(strangers)} cells other than buffers in the channels"
    passed(message) if not strangers else fail(f"{message}: {strangers[:5]}")
    message = f"{len(outside)} cells of the top's modules outside the band, the east column and the west strip"
    passed(message) if not outside else fail(f"{message}: {outside[:5]}")

    # Utilization over the band and the strips. Buffers in the windows and
    # channels are reported on their own.
    open_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in regions)
    in_region = lambda inst: any(overlap(box_of(block, inst.getBBox()), region) > 0 for region in regions)
    check_utilization("abt_top", block, core, open_area, in_region)
    reserved = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"
                and not inst.getMaster().getName().startswith("TAPCELL") and not in_region(inst)]
    reserved_area = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
                        for inst in reserved)
    print(f"info  {len(reserved)} cells ({reserved_area:.0f} um2) in the windows and channels")

    sides = [(r"fill_.*", "north"), (r"out_.*", "east"), (r"core_clk|ring_clk|core_rst_n|ring_rst_n|ring_.*", "west"),
             (r"scan_.*", "south")]
    check_pin_sides(block, die, sides)
    check_layers("abt_top", block)
    check_scan_flops(block)


def main():
    level, database = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    check_tile(block) if level == "abt_tile" else check_top(block)
    check_supplies(block)
    check_macros(block)
    print(f"check_floorplan {level}: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    sys.exit(1 if failures else 0)


main()
