import json
import multiprocessing
import os
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds import MACROS  # noqa: E402

FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
GRID_UM = 0.005
TILE_UM = 200.0
THREADS = int(os.environ.get("FILL_THREADS", "4"))

# FILL RULES
# Values from the kit's layout rules, sections 5.6, 5.9, 5.18, 5.23 and 5.26. Each layer has the drawn layers that
# its fill keeps away from, with the spacing, the margin to every cell outline that holds a device layer (Activ and
# GatPoly only), to the SRAM macros and to the die edge, the fill-to-fill spacing, and the fill shapes in the order
# they are tried (width, height, pitch in x, pitch in y, all in um).
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
PSD = (14, 0)
NWELL = (31, 0)
NBULAY = (32, 0)
PWELL_BLOCK = (46, 21)
NSD_BLOCK = (7, 21)
SALBLOCK = (28, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)

# AFil.b is 0.42 um in the layout rules and 1.0 um in the deck's rule values, so the larger is kept.
# The outline margin of 1.5 um covers AFil.c (1.1 to GatPoly and Cont), AFil.d (1.0 to NWell), AFil.e and AFil.i.
LAYERS = [
    {"name": "Activ", "layer": 1, "outline_um": 1.5, "macro_um": 1.5, "edge_um": 1.5, "space_um": 1.0,
     "keep": [(ACTIV, 0.42), (GATPOLY, 1.1), (CONT, 1.1), (NWELL, 1.0), (NBULAY, 1.0), (TRANS, 1.0), (PWELL_BLOCK, 1.5)],
     "shapes": [(5.0, 5.0, 6.0, 6.0), (2.0, 2.0, 3.0, 3.0)]},
    # GatPoly fill keeps GFil.d's 1.1 um from Activ fill too, so it never forms a gate over it.
    {"name": "GatPoly", "layer": 5, "outline_um": 1.1, "macro_um": 1.1, "edge_um": 1.1, "space_um": 0.8,
     "keep": [(ACTIV, 1.1), (GATPOLY, 1.1), (CONT, 1.1), (PSD, 1.1), (NSD_BLOCK, 1.1), (SALBLOCK, 1.1), (NWELL, 1.1),
              (NBULAY, 1.1), (TRANS, 1.1), ((1, FILL_DATATYPE), 1.1)],
     "shapes": [(2.0, 2.0, 2.8, 2.8), (0.7, 2.0, 1.5, 2.8)]},
]
for name, layer in [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]:
    LAYERS.append({"name": name, "layer": layer, "outline_um": None, "macro_um": 0.42, "edge_um": 0.42, "space_um": 0.42,
                   "keep": [((layer, 0), 0.42), ((layer, 2), 0.42), (TRANS, 1.0), (NO_METAL_FILL, 0.0)],
                   "shapes": [(5.0, 5.0, 6.5, 6.5), (5.0, 2.0, 5.6, 2.6), (2.0, 5.0, 2.6, 5.6), (2.0, 2.0, 2.6, 2.6),
                              (5.0, 1.0, 5.6, 1.6), (1.0, 5.0, 1.6, 5.6), (2.0, 1.0, 2.6, 1.6), (1.0, 2.0, 1.6, 2.6)]})
# TopMetal2 fill keeps the 5 um of TM2.bR from the supply straps rather than TM2Fil.c's 3 um.
LAYERS += [
    {"name": "TopMetal1", "layer": 126, "outline_um": None, "macro_um": 3.0, "edge_um": 3.0, "space_um": 3.0,
     "keep": [((126, 0), 3.0), ((126, 2), 3.0), (TRANS, 4.9), (NO_METAL_FILL, 0.0)],
     "shapes": [(10.0, 10.0, 13.0, 13.0)]},
    {"name": "TopMetal2", "layer": 134, "outline_um": None, "macro_um": 5.0, "edge_um": 5.0, "space_um": 3.0,
     "keep": [((134, 0), 5.0), ((134, 2), 5.0), (TRANS, 4.9), (NO_METAL_FILL, 0.0)],
     "shapes": [(10.0, 10.0, 13.0, 13.0)]},
]

FRONT_LAYERS = ("Activ", "GatPoly")

# CRITICAL NETS
# Metal fill keeps this far from the wires of the nets listed by fill_keepout.tcl, on their own layer and on the metal
# layers above and below, since the extraction that sign-off runs does not see the coupling to fill.
KEEPOUT_SAME_UM = 1.5
KEEPOUT_ADJACENT_UM = 1.0
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

DIE_OUTLINE = (189, 4)

layout = None
top = None
die = None
macro_boxes = None
device_cells = None


def read(gds_file, top_name):
    global layout, top, die, macro_boxes, device_cells
    layout = db.Layout()
    layout.read(gds_file)
    if not layout.has_cell(top_name):
        raise SystemExit(f"{gds_file} has no cell {top_name}")
    top = layout.cell(top_name)
    if top.parent_cells():
        raise SystemExit(f"{top_name} is not the top cell of {gds_file}")
    outline_index = layout.find_layer(*DIE_OUTLINE)
    outline = db.Region(top.shapes(outline_index)) if outline_index is not None else db.Region()
    if outline.count() != 1 or not outline.is_box():
        raise SystemExit(f"{top_name} has no single die outline on {DIE_OUTLINE[0]}/{DIE_OUTLINE[1]}")
    die = outline.bbox()
    macro_boxes = db.Region([instance.bbox() for instance in top.each_inst() if instance.cell.name in MACROS])
    if macro_boxes.count() == 0:
        raise SystemExit(f"{gds_file} holds none of the macros {', '.join(MACROS)}")

    # Cells that carry any device layer are the outlines that Activ and GatPoly fill stay off.
    device_layers = [layout.find_layer(*pair) for pair in (ACTIV, GATPOLY, CONT, PSD, NWELL, NBULAY, PWELL_BLOCK)]
    device_cells = set()
    for cell in layout.each_cell():
        if any(index is not None and not cell.bbox(index).empty() for index in device_layers):
            device_cells.add(cell.cell_index())


def add_keepout(keepout_file):
    gds_layers = {spec["name"]: spec["layer"] for spec in LAYERS}
    count = 0
    with open(keepout_file) as keepout:
        for number, line in enumerate(keepout, 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] not in METALS:
                raise SystemExit(f"{keepout_file} line {number} is not a wire box: {line.strip()}")
            level = METALS.index(fields[0])
            box = db.Box(*[round(int(value) / 1000 / layout.dbu) for value in fields[1:]])
            for other in range(max(level - 1, 0), min(level + 2, len(METALS))):
                space = um(KEEPOUT_SAME_UM if other == level else KEEPOUT_ADJACENT_UM)
                top.shapes(layout.layer(gds_layers[METALS[other]], NOFILL_DATATYPE)).insert(box.enlarged(space, space))
            count += 1
    if count == 0:
        raise SystemExit(f"{keepout_file} lists no wire")
    print(f"keeping metal fill away from {count} wire boxes of {keepout_file}")


def um(value):
    return round(value / layout.dbu)


def nanometres(value):
    return round(value * layout.dbu * 1000)


def drawn(pair, box):
    index = layout.find_layer(*pair)
    if index is None:
        return db.Region()
    shapes = db.RecursiveShapeIterator(layout, top, index, box)
    for name in MACROS:
        shapes.unselect_cells(name)
    return db.Region(shapes)


def blocked(spec, tile):
    region = db.Region()
    for pair, space in spec["keep"] + [((spec["layer"], NOFILL_DATATYPE), 0.0)]:
        search = tile.enlarged(um(space) + 1, um(space) + 1)
        region += drawn(pair, search).sized(um(space))
    region += (macro_boxes & db.Region(tile.enlarged(um(spec["macro_um"]) + 1))).sized(um(spec["macro_um"]))
    if spec["outline_um"] is not None:
        margin = um(spec["outline_um"])
        search = tile.enlarged(margin + 1, margin + 1)
        outlines = [instance.bbox() for instance in top.each_overlapping_inst(search)
                    if instance.cell_index in device_cells]
        region += db.Region(outlines).sized(margin)
    return region


# Fill runs on a copy of the free region in a 5 nm layout, so every fill edge lands on the kit's grid. The free region
# is shrunk by one grid step first so that rounding can only move an edge away from the drawn shapes. Each fill box
# is placed with half the fill spacing around it, so fill in neighbouring tiles and in later passes keeps the spacing.
def fill_tile(spec, tile, free):
    grid = round(GRID_UM / layout.dbu)
    scale = db.ICplxTrans(1.0 / grid)
    scratch = db.Layout()
    scratch.dbu = GRID_UM
    cell = scratch.create_cell("tile")
    remaining = free.sized(-grid).transformed(scale)
    half_space = round(spec["space_um"] / 2 / GRID_UM)
    boxes = []
    for width, height, pitch_x, pitch_y in spec["shapes"]:
        shape = db.Box(0, 0, round(width / GRID_UM), round(height / GRID_UM))
        pattern = scratch.create_cell(f"fill_{width}_{height}")
        pattern.shapes(scratch.layer(spec["layer"], FILL_DATATYPE)).insert(shape)
        # Parts that no box of this size fits are returned apart from the rest, and both go to the next pass.
        left = db.Region()
        unfilled = db.Region()
        cell.fill_region(remaining, pattern.cell_index(), shape.enlarged(half_space, half_space),
                         db.Vector(round(pitch_x / GRID_UM), 0), db.Vector(0, round(pitch_y / GRID_UM)),
                         None, left, db.Vector(0, 0), unfilled)
        for instance in cell.each_inst():
            for placement in instance.cell_inst.each_trans():
                boxes.append(shape.transformed(placement))
        cell.clear_insts()
        remaining = left + unfilled
    return [(box.left * grid, box.bottom * grid, box.right * grid, box.top * grid) for box in boxes]


def work(task):
    spec_index, x, y = task
    spec = LAYERS[spec_index]
    tile = db.Box(x, y, min(x + um(TILE_UM), die.right), min(y + um(TILE_UM), die.top))
    edge = um(spec["edge_um"])
    inner = db.Region(tile) & db.Region(die.enlarged(-edge, -edge))
    free = inner - blocked(spec, tile)
    return fill_tile(spec, tile, free)


def run(gds_file, keepout_file, metal_file, front_file, top_name):
    start = time.time()
    read(gds_file, top_name)
    add_keepout(keepout_file)
    print(f"read {gds_file} in {time.time() - start:.0f} s: die {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um,"
          f" {macro_boxes.count()} macros, {len(device_cells)} cells with device layers")

    # FILL BY TILES
    # GatPoly fill keeps away from Activ fill, so the layers run in order and each layer's tiles in parallel.
    step = um(TILE_UM)
    tiles = [(x, y) for x in range(die.left, die.right, step) for y in range(die.bottom, die.top, step)]
    die_area = die.area() * layout.dbu ** 2
    for spec_index, spec in enumerate(LAYERS):
        layer_start = time.time()
        fill_index = layout.layer(spec["layer"], FILL_DATATYPE)
        with multiprocessing.get_context("fork").Pool(THREADS) as pool:
            results = pool.map(work, [(spec_index, x, y) for x, y in tiles], chunksize=1)
        shapes = top.shapes(fill_index)
        count = 0
        for boxes in results:
            for box in boxes:
                shapes.insert(db.Box(*box))
            count += len(boxes)
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for boxes in results for box in boxes) * layout.dbu ** 2
        line = (f"{spec['name']:10s} {count:9d} shapes  {area:12.0f} um2  {100 * area / die_area:6.2f}% of the die"
                f"  {time.time() - layer_start:5.0f} s")
        print(line, flush=True)

    # OUTPUTS
    # Metal fill goes into the database as fill shapes, so the list names each box by its LEF layer in nanometres.
    # Activ and GatPoly are not routing layers of the technology LEF and stay in a GDS of their own.
    with open(metal_file, "w") as metal:
        for spec in LAYERS:
            if spec["name"] in FRONT_LAYERS:
                continue
            for shape in top.shapes(layout.find_layer(spec["layer"], FILL_DATATYPE)).each():
                box = shape.box
                metal.write(f"{spec['name']} {nanometres(box.left)} {nanometres(box.bottom)} {nanometres(box.right)} {nanometres(box.top)}\n")
    front = db.Layout()
    front.dbu = layout.dbu
    front_top = front.create_cell(top_name)
    for spec in LAYERS:
        if spec["name"] in FRONT_LAYERS:
            index = layout.find_layer(spec["layer"], FILL_DATATYPE)
            front_top.shapes(front.layer(spec["layer"], FILL_DATATYPE)).insert(top.shapes(index))
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    front.write(front_file, options)
    print(f"wrote {metal_file} and {front_file} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        raise SystemExit("usage: fill.py GDS KEEPOUT_LIST METAL_FILL_LIST FRONT_FILL_GDS")
    with open("design.json") as design:
        top_name = json.load(design)["top"]
    run(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], top_name)
