import os
import re
import subprocess
import time

import klayout.db as db
import klayout.rdb as rdb

DECK = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
WORK = os.path.abspath(os.environ.get("PROBE_WORK", os.path.join(os.environ.get("BUILD", "build"), "probe")))
THREADS = min(int(os.environ.get("CHECK_THREADS", "3")), 4)
TOP = "kit_probe"
FILL_DATATYPE = 22

# TM2.bR CASES
# Horizontal TopMetal2 line pairs (width of each, gap, run), one case a row. The deck should mark the first three.
TOPMETAL2 = (134, 0)
STRAP_CASES = [
    ("two 10 um lines 3 um apart over 100 um", "TM2.bR", 10.0, 10.0, 3.0, 100.0),
    ("a 10 um and a 3 um line 3 um apart over 100 um", "TM2.bR", 10.0, 3.0, 3.0, 100.0),
    ("two 10 um lines 4.9 um apart over 100 um", "TM2.bR", 10.0, 10.0, 4.9, 100.0),
    ("two 10 um lines 3 um apart over 40 um", None, 10.0, 10.0, 3.0, 40.0),
    ("two 10 um lines 6 um apart over 100 um", None, 10.0, 10.0, 6.0, 100.0),
    ("two 4 um lines 3 um apart over 100 um", None, 4.0, 4.0, 3.0, 100.0),
]

# FILL CASES
# Minimum width, maximum width and minimum space of each fill layer, from the kit's layout rules document
# (SG13G2 Layout Rules, Rev. 0.4, sections 5.6, 5.9, 5.18, 5.23 and 5.26), with the rule names for each.
FILL_LAYERS = [
    ("Activ", 1, 1.0, 5.0, 0.42, "AFil.a1", "AFil.a", "AFil.b"),
    ("GatPoly", 5, 0.7, 5.0, 0.8, "GFil.b", "GFil.a", "GFil.c"),
    ("Metal1", 8, 1.0, 5.0, 0.42, "M1Fil.a1", "M1Fil.a2", "M1Fil.b"),
    ("Metal2", 10, 1.0, 5.0, 0.42, "M2Fil.a1", "M2Fil.a2", "M2Fil.b"),
    ("Metal3", 30, 1.0, 5.0, 0.42, "M3Fil.a1", "M3Fil.a2", "M3Fil.b"),
    ("Metal4", 50, 1.0, 5.0, 0.42, "M4Fil.a1", "M4Fil.a2", "M4Fil.b"),
    ("Metal5", 67, 1.0, 5.0, 0.42, "M5Fil.a1", "M5Fil.a2", "M5Fil.b"),
    ("TopMetal1", 126, 5.0, 10.0, 3.0, "TM1Fil.a", "TM1Fil.a1", "TM1Fil.b"),
    ("TopMetal2", 134, 5.0, 10.0, 3.0, "TM2Fil.a", "TM2Fil.a1", "TM2Fil.b"),
]

# Fill beside a drawn shape 0.1 um closer than the rule allows (fill layer, drawn layer, rule, spacing in um).
ACTIV = (1, 0)
GATPOLY = (5, 0)
TRANS = (26, 0)
NWELL = (31, 0)
NEAR_CASES = [
    ("Activ", 1, ACTIV, "AFil.c1", 0.42),
    ("Activ", 1, GATPOLY, "AFil.c", 1.1),
    ("Activ", 1, NWELL, "AFil.d", 1.0),
    ("Activ", 1, TRANS, "AFil.e", 1.0),
    ("GatPoly", 5, ACTIV, "GFil.d", 1.1),
    ("GatPoly", 5, NWELL, "GFil.e", 1.1),
    ("GatPoly", 5, TRANS, "GFil.f", 1.1),
]
for name, layer in [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]:
    NEAR_CASES += [(name, layer, (layer, 0), f"M{name[-1]}Fil.c", 0.42), (name, layer, TRANS, f"M{name[-1]}Fil.d", 1.0)]
NEAR_CASES += [
    ("TopMetal1", 126, (126, 0), "TM1Fil.c", 3.0),
    ("TopMetal1", 126, TRANS, "TM1Fil.d", 4.9),
    ("TopMetal2", 134, (134, 0), "TM2Fil.c", 3.0),
    ("TopMetal2", 134, TRANS, "TM2Fil.d", 4.9),
]
DRAWN_NAMES = {ACTIV: "Activ", GATPOLY: "GatPoly", TRANS: "TRANS", NWELL: "NWell"}

# A case's markers are those within this distance of its shapes.
CASE_MARGIN_UM = 5.0
CASE_PITCH_UM = 60.0


def fill_cases():
    cases = []
    for name, layer, min_width, max_width, min_space, narrow_rule, wide_rule, space_rule in FILL_LAYERS:
        pair = (layer, FILL_DATATYPE)
        cases.append((f"{name} fill at the limits", None, pair,
                      [(0, 0, min_width, max_width), (min_width + min_space, 0, min_width + min_space + max_width, max_width)]))
        narrow = round(min_width - 0.1, 3)
        cases.append((f"{name} fill {narrow:g} um wide", narrow_rule, pair, [(0, 0, narrow, max_width)]))
        wide = max_width + 1.0
        cases.append((f"{name} fill {wide:g} um square", wide_rule, pair, [(0, 0, wide, wide)]))
        close = round(min_space - 0.1, 3)
        cases.append((f"{name} fill boxes {close:g} um apart", space_rule, pair,
                      [(0, 0, max_width, max_width), (max_width + close, 0, 2 * max_width + close, max_width)]))
    for name, layer, drawn, rule, space in NEAR_CASES:
        gap = round(space - 0.1, 3)
        size = 5.0 if layer not in (126, 134) else 10.0
        drawn_name = DRAWN_NAMES.get(drawn, f"drawn {name}")
        cases.append((f"{name} fill {gap:g} um from {drawn_name}", rule, None,
                      [((layer, FILL_DATATYPE), (0, 0, size, size)), (drawn, (size + gap, 0, 2 * size + gap, size))]))
    return cases


def strap_shapes(first_width, second_width, gap, run):
    return [(0, 0, run, first_width), (0, first_width + gap, run, first_width + gap + second_width)]


def write_gds(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    placed = []
    rows = [[(name, rule, TOPMETAL2, strap_shapes(*sizes)) for name, rule, *sizes in STRAP_CASES]]
    fill = fill_cases()
    rows += [fill[index:index + 4] for index in range(0, len(fill), 4)]
    y = 0.0
    for row in rows:
        x = 0.0
        height = 0.0
        for name, rule, pair, boxes in row:
            if pair is not None:
                boxes = [(pair, box) for box in boxes]
            shifted = []
            for shape_pair, (left, bottom, right, top_) in boxes:
                box = db.DBox(left + x, bottom + y, right + x, top_ + y)
                top.shapes(layout.layer(*shape_pair)).insert(box)
                shifted.append(box)
            extent = db.DBox()
            for box in shifted:
                extent += box
            placed.append((name, rule, extent))
            x = extent.right + CASE_PITCH_UM
            height = max(height, extent.height())
        y += height + CASE_PITCH_UM
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)
    return placed


def run_deck(label, deck, gds):
    report = os.path.join(WORK, f"{label}.lyrdb")
    log = os.path.join(WORK, f"{label}.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"report={report}", "-rd", f"topcell={TOP}",
               "-rd", f"top_cell={TOP}", "-rd", f"thr={THREADS}", "-rd", f"threads={THREADS}", "-rd", "run_mode=flat",
               "-rd", "log=/dev/null", "-rd", "no_recommended=false"]
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=WORK, timeout=1800).returncode
    if status != 0 or not os.path.isfile(report):
        raise SystemExit(f"{label} deck stopped with exit code {status}, see {log}")
    with open(log) as output:
        text = output.read()
    return report, text, time.time() - start


def markers(report):
    database = rdb.ReportDatabase("")
    database.load(report)
    found = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            for test, get in (("is_box", "box"), ("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"), ("is_edge", "edge")):
                if getattr(value, test)():
                    found.append((rule, getattr(value, get)().bbox()))
                    break
    return found


def main():
    os.makedirs(WORK, exist_ok=True)
    gds = os.path.join(WORK, f"{TOP}.gds")
    placed = write_gds(gds)
    print(f"probe layout {gds}: {len(placed)} cases")

    # KIT DECKS
    # Both decks get sign-off's switches (flat, recommended rules on). Sign-off runs the main deck in parts, and here
    # it runs whole.
    main_report, main_log, main_time = run_deck("main", os.path.join(DECK, "ihp-sg13g2.drc"), gds)
    extra_report, extra_log, extra_time = run_deck("extra", os.path.join(DECK, "rule_decks", "sg13g2_maximal.drc"), gds)
    main_rules = sorted(set(re.findall(r"Executing rule (\S+)", main_log)))
    extra_rules = sorted(set(re.findall(r"^Rule (\S+):", extra_log, re.M)))
    if not main_rules or not extra_rules:
        raise SystemExit("a deck log lists no rule that ran")
    print(f"main deck ({main_time:.0f} s): {len(main_rules)} rules ran, TM2.bR {'among them' if 'TM2.bR' in main_rules else 'not among them'}")
    print(f"extra deck ({extra_time:.0f} s): {len(extra_rules)} rules ran")
    for label, rules in (("main", main_rules), ("extra", extra_rules)):
        print(f"fill rules of the {label} deck: {' '.join(rule for rule in rules if 'Fil.' in rule)}")
    print("")

    # MARKERS BY CASE
    found = [("main", rule, box) for rule, box in markers(main_report)] + \
            [("extra", rule, box) for rule, box in markers(extra_report)]
    print(f"{'case':52s} {'expected':10s} markers")
    unexplained = 0
    for name, rule, extent in placed:
        zone = extent.enlarged(CASE_MARGIN_UM, CASE_MARGIN_UM)
        here = [(deck, marker_rule) for deck, marker_rule, box in found if zone.touches(box)]
        counts = {}
        for deck, marker_rule in here:
            counts[f"{marker_rule} ({deck})"] = counts.get(f"{marker_rule} ({deck})", 0) + 1
        seen = ", ".join(f"{key} x{count}" for key, count in sorted(counts.items())) or "none"
        verdict = ""
        if rule is not None and not any(marker_rule == rule for _, marker_rule in here):
            verdict = "  MISSED"
        elif rule is None and here:
            verdict = "  UNEXPECTED"
        if verdict:
            unexplained += 1
        print(f"{name:52s} {rule or '-':10s} {seen}{verdict}")
    outside = [(deck, rule) for deck, rule, box in found
               if not any(extent.enlarged(CASE_MARGIN_UM, CASE_MARGIN_UM).touches(box) for _, _, extent in placed)]
    print("")
    print(f"markers outside every case: {len(outside)}")
    print(f"TM2.bR markers: {sum(1 for _, rule, _ in found if rule == 'TM2.bR')}")
    print(f"cases where the decks differ from the layout rules: {unexplained}")


main()
