import os
import re
import sys

import klayout.db as db

# The SRAM views hold empty placeholder cells of the bit-cell kit.
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"]
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")


# The platform's .lyt and layer map drive the DEF reader. Its LEF paths count from the DEF's folder, so they are
# replaced with absolute ones: a LEF that is not found costs the vias with no more than a warning.
def def_options():
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(PLATFORM, "sg13g2.map")
    lef_folder = os.path.join(PLATFORM, "lef")
    config.lef_files = [os.path.join(lef_folder, "sg13g2_tech.lef"), os.path.join(lef_folder, "sg13g2_stdcell.lef")] + [
        os.path.join(lef_folder, f"{name}.lef") for name in MACROS
    ]
    for lef in config.lef_files:
        if not os.path.isfile(lef):
            raise SystemExit(f"missing LEF {lef}")
    options.lefdef_config = config
    return options


def stream(def_file, gds_file, top, extra_files):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    options = def_options()

    # DEF
    layout = db.Layout()
    layout.read(def_file, options)
    if not layout.has_cell(top):
        raise SystemExit(f"{def_file} has no cell {top}")
    top_index = layout.cell(top).cell_index()

    # The DEF reader puts FILLS into a cell of their own. Its shapes are moved into the top cell, the only cell where
    # sign-off allows shapes that the cells and wires do not account for.
    fill_cell = layout.cell(f"{top}_DEF_FILL")
    if fill_cell is not None:
        for instance in list(layout.cell(top).each_inst()):
            if instance.cell_index == fill_cell.cell_index():
                instance.flatten()
        layout.delete_cell(fill_cell.cell_index())

    # Cells from the LEF abstracts are emptied and filled from the kit's layouts. Vias stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    cell_layouts = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
        os.path.join(kit, "sg13g2_sram", "gds", f"{name}.gds") for name in MACROS
    ]
    for path in cell_layouts:
        print(f"reading {path}")
        layout.read(path)

    # Shapes of the extra files' top cells join the streamed top cell.
    for path in extra_files:
        extra = db.Layout()
        extra.read(path)
        extra_top = extra.top_cell()
        if extra.cells() != 1 or extra_top.name != top or extra.dbu != layout.dbu:
            raise SystemExit(f"{path} is not a single cell {top} at {layout.dbu} um")
        for index in extra.layer_indexes():
            info = extra.get_info(index)
            layout.cell(top).shapes(layout.layer(info.layer, info.datatype)).insert(extra_top.shapes(index))
        print(f"added the shapes of {path}")

    # TOP CELL ALONE
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(layout.cell(top))

    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            print(f"error: cell {cell.name} has no layout")
            errors += 1
        if cell.name != top and cell.parent_cells() == 0:
            print(f"error: orphan cell {cell.name}")
            errors += 1
    if errors:
        raise SystemExit(f"{errors} errors, {gds_file} not written")

    write_options = db.SaveLayoutOptions()
    write_options.format = "GDS2"
    write_options.gds2_write_timestamps = False
    result.write(gds_file, write_options)
    print(f"wrote {gds_file}: {result.cells()} cells")


if __name__ == "__main__":
    if len(sys.argv) < 3:
        raise SystemExit("usage: gds.py DEF GDS [EXTRA_GDS ...]")
    stream(sys.argv[1], sys.argv[2], "hog_detector", sys.argv[3:])
