import json
import os
import re
import sys

import klayout.db as db

REPORT = os.path.join(os.environ["CHECK_REPORTS"], "straps.txt")
DECK = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
NEAR_UM = 20.0


def finish(lines, failure=None):
    lines.append(f"FAIL: {failure}" if failure else "PASS")
    os.makedirs(os.path.dirname(REPORT), exist_ok=True)
    with open(REPORT, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failure else 0)


def read_text(path, lines):
    if not os.path.isfile(path):
        finish(lines, f"missing {path}")
    with open(path) as source:
        return source.read()


def main():
    lines = []
    gds = os.environ.get("STRAPS_GDS", os.path.join(os.environ["BUILD"], "final.gds"))
    top = json.loads(read_text(os.environ["DESIGN_JSON"], lines))["top"]

    # RULE FROM THE KIT
    rules = json.loads(read_text(os.path.join(DECK, "rule_decks", "sg13g2_tech_default.json"), lines))["drc_rules"]
    space_um = float(rules["TM2_bR"])
    width_um = float(rules["TM2_bR_w"])
    run_um = float(rules["TM2_bR_cr"])
    layers = read_text(os.path.join(DECK, "rule_decks", "layers_def.drc"), lines)
    numbers = {}
    for name in ("topmetal2_drw", "topmetal2_filler", "ind_drw"):
        found = re.search(rf"^{name} = get_polygons\((\d+), (\d+)\)", layers, re.M)
        if not found:
            finish(lines, f"the kit's layer definitions have no {name}")
        numbers[name] = (int(found.group(1)), int(found.group(2)))

    # LAYOUT
    if not os.path.isfile(gds):
        finish(lines, f"missing {gds}")
    layout = db.Layout()
    layout.read(gds)
    if not layout.has_cell(top):
        finish(lines, f"{gds} has no cell {top}")
    cell = layout.cell(top)
    # Fill is metal on the mask as well, so it counts as TopMetal2 lines.
    metal = db.Region()
    for name in ("topmetal2_drw", "topmetal2_filler"):
        metal += db.Region(cell.begin_shapes_rec(layout.layer(*numbers[name])))
    metal.merge()
    fill_count = db.Region(cell.begin_shapes_rec(layout.layer(*numbers["topmetal2_filler"]))).count()
    inductor = db.Region(cell.begin_shapes_rec(layout.layer(*numbers["ind_drw"]))).merged()
    if metal.is_empty():
        finish(lines, f"{gds} has no TopMetal2 on {numbers['topmetal2_drw'][0]}/{numbers['topmetal2_drw'][1]}")

    # SPACING
    # The deck's own form, a separation of the layer from its wide parts, reports nothing for two 10 um straps 3 um
    # apart, since the wide part's edges lie on the layer's own. So every facing pair of TopMetal2 edges over more than
    # the run is taken, and a pair counts where one of its edges runs along a wide part for more than the run.
    dbu = layout.dbu
    half_width = round(width_um / 2 / dbu)
    wide = (metal - inductor).sized(-half_width).sized(half_width)
    wide_edges = wide.edges()
    min_run = round((run_um + 0.001) / dbu)
    facing = metal.space_check(round(NEAR_UM / dbu), False, db.Region.Euclidian, None, min_run)

    def wide_run(edge):
        return (db.Edges([edge]) & wide_edges).length()

    near = sorted(((pair.distance() * dbu, pair) for pair in facing.each()
                   if max(wide_run(pair.first), wide_run(pair.second)) >= min_run), key=lambda item: item[0])
    violations = [(distance, pair) for distance, pair in near if distance < space_um - dbu / 2]

    lines.append(f"TM2.bR on {gds} ({top})")
    lines.append(f"Rule from the kit's DRC deck: TopMetal2 lines keep {space_um:g} um apart where one of them is wider than"
                 f" {width_um:g} um and they run side by side")
    lines.append(f"for more than {run_um:g} um, outside inductor regions ({inductor.count()} shapes here). Drawn TopMetal2"
                 f" ({numbers['topmetal2_drw'][0]}/{numbers['topmetal2_drw'][1]}) and its fill"
                 f" ({numbers['topmetal2_filler'][0]}/{numbers['topmetal2_filler'][1]}) count alike.")
    lines.append("Every facing pair of TopMetal2 edges is measured where one edge runs along a wide part for more than the run.")
    lines.append("")
    lines.append(f"TopMetal2: {metal.count()} merged shapes, {fill_count} of them fill, {wide.count()} wide parts")
    if near:
        distance, pair = near[0]
        box = pair.bbox()
        lines.append(f"nearest spacing beside a wide line over more than {run_um:g} um: {distance:.3f} um,"
                     f" at x {box.left * dbu:.2f} to {box.right * dbu:.2f} um, y {box.bottom * dbu:.2f} to {box.top * dbu:.2f} um")
    else:
        lines.append(f"no TopMetal2 line lies within {NEAR_UM:g} um of a wide line over more than {run_um:g} um")
    lines.append(f"spacings under {space_um:g} um: {len(violations)}")
    for distance, pair in violations[:10]:
        box = pair.bbox()
        lines.append(f"  {distance:.3f} um at x {box.left * dbu:.2f} to {box.right * dbu:.2f} um,"
                     f" y {box.bottom * dbu:.2f} to {box.top * dbu:.2f} um")
    finish(lines, f"{len(violations)} TopMetal2 spacings under {space_um:g} um" if violations else None)


main()
