"""Draws a level's merged GDS into a PNG, hardened partitions included.

Usage: gds_picture.py GDS PNG WIDTH. The layout is drawn from the GDS that the flow's merge
writes, so the partitions' own cells and wires show inside the top, which the top's database
holds only as abstracts. Layers are drawn in klayout's default colours; only the active layer,
M3 and M4 are drawn, so that the floorplan shows under the grid. The memories have no layout of their own (black boxes)
and stay white.
"""
import sys

import klayout.lay as lay


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: gds_picture.py GDS PNG WIDTH")
    gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.load_layout(gds, True)
    view.max_hier()
    # the kit's GDS layers: 1 is the active layer, 30 and 40 are M3 and M4
    shown = {1, 30, 40}
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        props.visible = props.source_layer in shown
        view.set_layer_properties(layer, props)
        layer.next()
    box = view.active_cellview().cell.dbbox()
    view.zoom_box(box)
    height = int(width * box.height() / box.width())
    view.save_image(png, width, height)
    print(f"gds_picture: {gds} drawn into {png}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
