#!/usr/bin/env python3
"""Layout picture of a level's GDS, with the platform's layer colours."""
import sys

import klayout.lay as lay


def main():
    gds, layers, png, pixels = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
    print(f"picture: reading {gds}")
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(layers)

    # Show the signal metals and the die outline only, without wells, Vt
    # layers and the mesh, which would hide the routing
    shown = {f"M{index} drawing" for index in range(2, 8)} | {"Die Area"}
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        name = " ".join(properties.name.split()[3:]) or properties.name
        properties.visible = name in shown
        view.set_layer_properties(layer, properties)
        layer.next()
    view.max_hier()
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    height = int(pixels * box.height() / box.width())
    view.save_image(png, pixels, height)
    print(f"picture: wrote {png} ({pixels} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
