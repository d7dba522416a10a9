"""A picture of the VDDA stack over the sensor centre in a routed GDS: M6 to M8 and their vias.

    python3 scripts/sensor_stack_picture.py --gds GDS --lyp LYP --lef SENSOR_LEF --output PNG

The centre is that of the one instance of the sensor's cell in the GDS, whose
cell is empty there, with the outline that its LEF gives.
"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# GDS layer numbers of the metals and vias shown
SHOWN = {60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--lef", required=True, help="the sensor's LEF")
    parser.add_argument("--sensor", default="thermal_sensor", help="the sensor's cell")
    parser.add_argument("--half-width", type=float, default=3.5, help="um either side of the centre")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.lyp)
    view.max_hier()
    shown = 0
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        visible = node.source_layer in SHOWN and node.source_datatype == 0
        node.visible = visible
        shown += visible
        layers.next()
    if shown != len(SHOWN):
        raise SystemExit(f"the layer properties show {shown} of the {len(SHOWN)} layers wanted")
    layout = view.cellview(0).layout()
    cell = layout.cell(args.sensor)
    places = [] if cell is None else [each.dcplx_trans for each in layout.top_cell().each_inst() if each.cell_index == cell.cell_index()]
    if len(places) != 1:
        raise SystemExit(f"{args.gds}: {len(places)} instances of {args.sensor} in the top cell, not one")
    size = re.search(r"MACRO\s+" + re.escape(args.sensor) + r"\b.*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(args.lef).read(), re.S)
    if not size:
        raise SystemExit(f"{args.lef}: no SIZE of {args.sensor}")
    outline = db.DBox(0, 0, float(size.group(1)), float(size.group(2))).transformed(places[0])
    x, y, half = outline.center().x, outline.center().y, args.half_width
    print(f"sensor centre ({x:.3f}, {y:.3f}) um")
    view.zoom_box(db.DBox(x - half, y - half * 0.7, x + half, y + half * 0.7))
    view.set_config("background-color", "#000000")
    view.save_image(args.output, 800, 560)


if __name__ == "__main__":
    main()
