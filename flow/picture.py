import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds import def_options  # noqa: E402

WIDTH = 1000

# SHOWN LAYERS
# A placed design shows cell and macro outlines. A routed one shows the signal metals, without the supply straps of
# TopMetal1 and TopMetal2 that would hide them. Each is (layer, datatype, colour).
PLACED_LAYERS = [(189, 4, 0x6baed6)]
ROUTED_LAYERS = [(8, 0, 0x9e9ac8), (10, 0, 0x74c476), (30, 0, 0xfd8d3c), (50, 0, 0x6baed6), (67, 0, 0xe6550d)]


def render(layout_file, image_file):
    placed = layout_file.endswith(".def")
    options = db.LoadLayoutOptions()
    if placed:
        # LEF macros with a FOREIGN cell are read as empty cells unless their LEF geometry is asked for.
        options = def_options()
        config = options.lefdef_config
        config.macro_resolution_mode = 1
        options.lefdef_config = config
    source = db.Layout()
    source.read(layout_file, options)
    top = source.top_cell()

    # The shown layers are flattened into a plain layout, so no cell frame or name is drawn.
    picture = db.Layout()
    picture.dbu = source.dbu
    cell = picture.create_cell(top.name)
    shown = PLACED_LAYERS if placed else ROUTED_LAYERS
    for layer, datatype, _ in shown:
        index = source.find_layer(layer, datatype)
        if index is not None:
            # The die outline of the top cell itself stays out.
            shapes = top.begin_shapes_rec(index)
            shapes.min_depth = 1
            cell.shapes(picture.layer(layer, datatype)).insert(db.Region(shapes))
    cell.shapes(picture.layer(235, 0)).insert(top.bbox())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    for layer, datatype, colour in [(235, 0, 0xffffff)] + shown:
        properties = lay.LayerProperties()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = colour
        properties.frame_color = 0x000000 if layer == 235 else 0x08519c if placed else colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()

    # The picture keeps the die's proportions.
    box = cell.dbbox()
    height = round(WIDTH * box.height() / box.width())
    view.save_image(image_file, WIDTH, height)
    print(f"wrote {image_file} ({WIDTH} x {height})")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: picture.py LAYOUT PNG")
    render(sys.argv[1], sys.argv[2])
