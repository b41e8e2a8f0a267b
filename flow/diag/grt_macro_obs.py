# ============================================================================
# grt_macro_obs.py
# How the global router reads a hardened block's obstructions
# ============================================================================
#
# Run: python3 flow/diag/grt_macro_obs.py (each case runs in openroad -python)
#
# Builds a 100 x 100 um die with one 60 x 60 um block of class BLOCK whose
# abstract blocks M1 to M4 fully and M6 in a 20 x 20 um square, as the
# tile's abstract does, routes one net, and prints for M5, M6 and M7 the
# share of each layer's capacity that the router takes away (1) over the
# block away from the M6 square and (2) under the M6 square. It does this
# once with the block as class BLOCK and once with its master set to CORE
# for the route, which makes the router read each obstruction on its own
# layer only. The LEF is written by this script into a temporary folder.

import json
import os
import subprocess
import sys
import tempfile


PLATFORM = "/opt/orfs/flow/platforms/asap7"
PITCHES = (("M1", 0.036), ("M2", 0.036), ("M3", 0.036), ("M4", 0.048), ("M5", 0.048),
           ("M6", 0.064), ("M7", 0.064), ("M8", 0.08), ("M9", 0.08))

LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO probe_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 60 BY 60 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.0 59.808 10.024 60.0 ;
    END
  END a
  PIN b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 50.0 59.808 50.024 60.0 ;
    END
  END b
  OBS
    LAYER M1 ;
      RECT 0 0 60 60 ;
    LAYER M2 ;
      RECT 0 0 60 60 ;
    LAYER M3 ;
      RECT 0 0 60 60 ;
    LAYER M4 ;
      RECT 0 0 60 60 ;
    LAYER M6 ;
      RECT 20 20 40 40 ;
  END
END probe_block
END LIBRARY
"""


def blocked_share(grid, layer, columns, row):
    """Share of the capacity taken by blockage over the given gcells."""
    capacity = sum(grid.getCapacity(layer, column, row) for column in columns)
    usage = sum(grid.getUsage(layer, column, row) for column in columns)
    if capacity == 0:
        sys.exit(f"grt_macro_obs: no capacity on {layer.getName()}")
    return usage / capacity


def run(as_core, folder):
    import odb
    from openroad import Design, Tech

    tech = Tech()
    tech.readLef(f"{PLATFORM}/lef/asap7_tech_1x_201209.lef")
    tech.readLef(f"{PLATFORM}/lef/asap7sc7p5t_28_R_1x_220121a.lef")
    tech.readLef(os.path.join(folder, "probe_block.lef"))
    design = Design(tech)
    database = tech.getDB()
    db_tech = database.getTech()
    chip = odb.dbChip.create(database, db_tech)
    block = odb.dbBlock.create(chip, "probe_top")
    units = db_tech.getDbUnitsPerMicron()
    block.setDieArea(odb.Rect(0, 0, 100 * units, 100 * units))

    master = database.findMaster("probe_block")
    instance = odb.dbInst.create(block, master, "u_block")
    instance.setOrigin(20 * units, 10 * units)
    instance.setPlacementStatus("FIRM")
    net = odb.dbNet.create(block, "n_pins")
    instance.findITerm("a").connect(net)
    instance.findITerm("b").connect(net)

    for name, pitch in PITCHES:
        design.evalTclString(f"make_tracks {name} -x_offset 0 -x_pitch {pitch} -y_offset 0 -y_pitch {pitch}")
    design.evalTclString("set_routing_layers -signal M2-M7")
    if as_core:
        master.setType("CORE")
    design.evalTclString("global_route")
    if as_core:
        master.setType("BLOCK")

    grid = block.getGCellGrid()
    if grid is None:
        sys.exit("grt_macro_obs: the router wrote no gcell grid")
    xs = grid.getGridX()
    ys = grid.getGridY()
    step = (xs[1] - xs[0]) / units

    def index(position, origins):
        return max(i for i, origin in enumerate(origins) if origin / units <= position)

    # Die coordinates: the block spans x 20 to 80, y 10 to 70; the M6
    # square spans x 40 to 60, y 30 to 50. Rows at y 20 (clear of the
    # square) and y 40 (under it).
    clear_row = index(20.0, ys)
    square_row = index(40.0, ys)
    over_block = range(index(22.0, xs), index(38.0, xs))
    under_square = range(index(42.0, xs), index(58.0, xs))
    result = {}
    for name in ("M5", "M6", "M7"):
        layer = db_tech.findLayer(name)
        result[name] = (blocked_share(grid, layer, over_block, clear_row),
                        blocked_share(grid, layer, under_square, square_row))
    return step, result


def case(name, folder):
    """One case in an OpenROAD session of its own, since each reads the LEFs."""
    environment = dict(os.environ, ABT_PROBE_CASE=name, ABT_PROBE_FOLDER=folder)
    done = subprocess.run(["openroad", "-exit", "-no_init", "-python", os.path.abspath(__file__)],
                          env=environment, capture_output=True, text=True, timeout=600)
    lines = [line for line in done.stdout.splitlines() if line.startswith("PROBE ")]
    if done.returncode != 0 or len(lines) != 1:
        sys.exit(f"grt_macro_obs: case {name} failed (status {done.returncode})\n{done.stdout}\n{done.stderr}")
    data = json.loads(lines[0][len("PROBE "):])
    return data["step"], data["result"]


def main():
    if "ABT_PROBE_CASE" in os.environ:
        step, result = run(os.environ["ABT_PROBE_CASE"] == "core", os.environ["ABT_PROBE_FOLDER"])
        print("PROBE " + json.dumps({"step": step, "result": result}))
        return
    with tempfile.TemporaryDirectory() as folder:
        with open(os.path.join(folder, "probe_block.lef"), "w") as handle:
            handle.write(LEF)
        step, as_block = case("block", folder)
        _, as_core = case("core", folder)
    print(f"grt_macro_obs: gcell {step:.2f} um; share of capacity blocked")
    print(f"{'layer':6} {'BLOCK, clear':>14} {'BLOCK, under M6':>16} {'CORE, clear':>12} {'CORE, under M6':>15}")
    for name in ("M5", "M6", "M7"):
        print(f"{name:6} {as_block[name][0]:14.2f} {as_block[name][1]:16.2f} "
              f"{as_core[name][0]:12.2f} {as_core[name][1]:15.2f}")


if __name__ == "__main__":
    main()
