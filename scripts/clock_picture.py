#!/usr/bin/env python3
"""Picture of a level's clock nets alone, from its final DEF.

    clock_picture.py FINAL.def OUT.png PIXELS
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {"M1": 0x7f7f7f, "M2": 0x3a7bd5, "M3": 0x2ca02c, "M4": 0xd62728, "M5": 0x9467bd,
           "M6": 0xff7f0e, "M7": 0x1f77b4}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def main():
    source, png, pixels = sys.argv[1], sys.argv[2], int(sys.argv[3])
    print(f"clock_picture: reading {source}")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("clock")
    layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(COLOURS)}
    outline = layout.layer(100, 0, "die")

    # Take the die and every routed segment of the nets that use the clock
    in_nets = False
    clock = False
    nets = 0
    segments = 0
    statement = []
    for line in open(source):
        if line.startswith("DIEAREA"):
            corners = [(int(x), int(y)) for x, y in POINT.findall(line)]
            top.shapes(outline).insert(db.Box(corners[0][0], corners[0][1], corners[1][0], corners[1][1]))
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if "+ USE CLOCK" not in text:
            continue
        nets += 1
        for piece in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
            fields = piece.split()
            if not fields or fields[0] not in layers:
                continue
            points = POINT.findall(piece)
            path = []
            for x, y in points:
                last = path[-1] if path else (0, 0)
                path.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            if len(path) < 2:
                continue
            top.shapes(layers[fields[0]]).insert(db.Path([db.Point(*point) for point in path], 600))
            segments += 1
    print(f"clock_picture: {nets} clock nets, {segments} routed segments")
    if nets == 0 or segments == 0:
        raise SystemExit("clock_picture: FAIL, no routed clock net in the DEF")

    # Draw each metal in its colour on a white ground
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, layer in list(layers.items()) + [("die", outline)]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        colour = COLOURS.get(name, 0x000000)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if name != "die" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, pixels, pixels)
    print(f"clock_picture: wrote {png}")


if __name__ == "__main__":
    main()
