# ============================================================================
# gcell_map.py
# Overflow of every gcell of a globally routed database, by layer and area
# ============================================================================
#
# Run: openroad -exit -no_init -python flow/diag/gcell_map.py DB OUT.png [BIN_UM]
#
# The global router stores each gcell's capacity and usage per layer in
# the database (usage counts blockage too). The router's congestion report
# lists only its first 20,000 entries; this reads the whole grid. It prints
# the overflow of each layer summed over the areas of the top's floorplan
# (SRAM row, band, tile rows, channels), and draws the horizontal-layer
# overflow in red and the vertical in blue, each on a logarithmic scale up
# to its largest bin.

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_map import png  # noqa: E402


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: gcell_map.py DB OUT.png [BIN_UM]")
    database, out = sys.argv[1], sys.argv[2]
    bin_um = float(sys.argv[3]) if len(sys.argv) > 3 else 4.0

    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit(f"gcell_map: {database} has no gcell grid")
    units = block.getDbUnitsPerMicron()
    xs = [x / units for x in grid.getGridX()]
    ys = [y / units for y in grid.getGridY()]
    die = block.getDieArea()
    die_width, die_height = die.xMax() / units, die.yMax() / units

    layers = []
    for layer in block.getDataBase().getTech().getLayers():
        if layer.getType() == "ROUTING" and layer.getRoutingLevel() >= 2:
            layers.append(layer)

    # Areas by height, from the tiles and SRAMs placed in the database
    tile_rows = sorted({inst.getLocation()[1] / units for inst in block.getInsts()
                        if inst.getMaster().getName() == "abt_tile"})
    tile_height = next(inst.getMaster().getHeight() / units for inst in block.getInsts()
                       if inst.getMaster().getName() == "abt_tile")
    sram_bottom = min((inst.getLocation()[1] / units for inst in block.getInsts()
                       if inst.getMaster().getName().startswith("fakeram")), default=die_height)

    def area(y):
        if y >= sram_bottom:
            return "SRAM row"
        if tile_rows and y >= tile_rows[-1] + tile_height:
            return "band"
        for row, bottom in enumerate(reversed(tile_rows)):
            if bottom <= y < bottom + tile_height:
                return f"tile row {row}"
        return "channels"

    areas = ["SRAM row", "band"] + [f"tile row {row}" for row in range(len(tile_rows))] + ["channels"]
    table = {name: {layer.getName(): 0 for layer in layers} for name in areas}
    columns, rows = int(die_width / bin_um) + 1, int(die_height / bin_um) + 1
    bins = {"HORIZONTAL": [0] * (columns * rows), "VERTICAL": [0] * (columns * rows)}
    total_capacity = 0
    for layer in layers:
        direction = layer.getDirection()
        if direction not in bins:
            sys.exit(f"gcell_map: layer {layer.getName()} has direction {direction}")
        for row_index, y in enumerate(ys):
            name = area(y)
            bin_row = rows - 1 - int(y / bin_um)
            for column_index, x in enumerate(xs):
                capacity = int(grid.getCapacity(layer, column_index, row_index))
                total_capacity += capacity
                overflow = int(grid.getUsage(layer, column_index, row_index)) - capacity
                if overflow > 0:
                    table[name][layer.getName()] += overflow
                    bins[direction][bin_row * columns + int(x / bin_um)] += overflow
    if total_capacity == 0:
        sys.exit(f"gcell_map: {database} holds no routing capacity (not globally routed)")

    # Layers outside the routing range hold no capacity and are left out
    names = [layer.getName() for layer in layers
             if any(int(grid.getCapacity(layer, column, row)) > 0
                    for column in range(0, len(xs), 7) for row in range(0, len(ys), 7))]
    print(f"gcell_map: {len(xs)} x {len(ys)} gcells; overflow by area and layer")
    print(f"{'area':12}" + "".join(f"{name:>9}" for name in names) + f"{'total':>10}")
    for name in areas:
        values = [table[name][layer] for layer in names]
        print(f"{name:12}" + "".join(f"{value:9d}" for value in values) + f"{sum(values):10d}")
    totals = [sum(table[name][layer] for name in areas) for layer in names]
    print(f"{'total':12}" + "".join(f"{value:9d}" for value in totals) + f"{sum(totals):10d}")

    peak = {kind: max(max(values), 1) for kind, values in bins.items()}
    pixels = []
    for index in range(columns * rows):
        red = math.log1p(bins["HORIZONTAL"][index]) / math.log1p(peak["HORIZONTAL"])
        blue = math.log1p(bins["VERTICAL"][index]) / math.log1p(peak["VERTICAL"])
        pixels += [int(255 * (1 - blue)), int(255 * (1 - max(red, blue))), int(255 * (1 - red))]
    png(out, columns, rows, pixels)
    print(f"gcell_map: bins of {bin_um} um, peaks {peak['HORIZONTAL']} horizontal and {peak['VERTICAL']} vertical")


if __name__ == "__main__":
    main()
