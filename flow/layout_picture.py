# ============================================================================
# layout_picture.py
# Small PNG of a placed level, coloured by unit
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

table, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

# Units by instance name prefix, first match wins
UNITS = [
    ("u_halfdot", "#1f77b4"),
    ("u_exp", "#d62728"),
    ("u_dp_add", "#2ca02c"),
    ("u_x_sub", "#98df8a"),
    ("u_u_sub", "#ff9896"),
    ("u_scale_t", "#9467bd"),
    ("u_row_buffer", "#8c564b"),
    ("u_a_mul", "#e377c2"),
    ("u_ds_mul", "#f7b6d2"),
    ("u_merge", "#17becf"),
    ("u_output_fifo", "#9edae5"),
    ("u_sequencer", "#bcbd22"),
    ("u_fill", "#dbdb8d"),
    ("u_ring", "#ff7f0e"),
    ("u_broadcast", "#c49c94"),
]
OTHER = "#7f7f7f"
MACRO = "#404040"

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}


def layer_of(colour):
    if colour not in layers:
        layers[colour] = layout.layer(len(layers) + 1, 0)
    return layers[colour]


die = None
with open(table) as rows:
    for row in rows:
        name, kind, x0, y0, x1, y1 = row.rstrip("\n").split("\t")
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "die":
            die = box
            continue
        if kind.startswith("BLOCK"):
            colour = MACRO
        else:
            colour = next((c for prefix, c in UNITS if prefix in name), OTHER)
        top.shapes(layer_of(colour)).insert(box)

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
colour_of = {layout.get_info(layer).layer: colour for colour, layer in layers.items()}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    colour = int(colour_of[node.source_layer][1:], 16)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    iterator.next()
view.zoom_box(die if die else top.dbbox())
height = int(width * (die.height() / die.width())) if die else width
view.save_image(picture, width, height)
