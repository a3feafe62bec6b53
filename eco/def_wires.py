"""Routed shapes of a DEF's regular nets, net by net, for the ECO's placement and routing scripts.

Each shape is (layer, x1, y1, x2, y2) in database units. Wire segments carry the half width of their layer and
extend past their ends by it, as DEF's regular wiring does unless an extension is given; a RECT patch is taken as
written; a via gives a pad on both its layers, of the largest half size that the kit's vias have.
"""

HALF_WIDTH = {"Metal1": 80, "Metal2": 100, "Metal3": 100, "Metal4": 100, "Metal5": 100, "TopMetal1": 900}
VIA_PAD = 145
VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1")}
ROUTE_WORDS = ("ROUTED", "NEW", "FIXED", "COVER")


def net_entries(path, section="NETS"):
    """Yields (name, text) for each entry of a DEF section, the text being the entry's lines joined."""
    inside = False
    entry = []
    with open(path) as channel:
        for line in channel:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                break
            entry.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(entry)
                entry = []
                yield text.split()[1], text
    if not inside:
        raise SystemExit(f"def_wires: {path} has no {section} section")


def via_layers(name):
    for prefix, layers in VIA_LAYERS.items():
        if name.startswith(prefix + "_") or name == prefix:
            return layers
    return None


def shapes(text, patches_only=False):
    """The shapes of one entry's routing, or with patches_only its RECT patches alone."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    found = []
    index = 0
    count = len(tokens)
    while index < count:
        if tokens[index] not in ROUTE_WORDS or index + 1 >= count:
            index += 1
            continue
        layer = tokens[index + 1]
        index += 2
        while index < count and tokens[index] in ("TAPER", "STYLE", "MASK", "TAPERRULE"):
            index += 1 if tokens[index] == "TAPER" else 2
        half = HALF_WIDTH.get(layer, 100)
        points = []
        last = None
        while index < count and tokens[index] == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            px = int(values[0]) if values[0] != "*" else last[0]
            py = int(values[1]) if values[1] != "*" else last[1]
            extension = int(values[2]) if len(values) > 2 else half
            last = (px, py)
            points.append((px, py, extension))
            index = end + 1
            while index < count and tokens[index] == "MASK":
                index += 2
            if index < count and tokens[index] == "RECT":
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[index + 2:index + 6])
                found.append((layer, px + dx1, py + dy1, px + dx2, py + dy2))
                index += 7
            elif index < count and tokens[index] == "VIRTUAL":
                index += 1
            elif index < count and tokens[index] not in ("(", "NEW", ";", "+") and via_layers(tokens[index]):
                for via_layer in () if patches_only else via_layers(tokens[index]):
                    found.append((via_layer, px - VIA_PAD, py - VIA_PAD, px + VIA_PAD, py + VIA_PAD))
                index += 1
        if patches_only:
            continue
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            if x1 == x2:
                low, high = (y1, e1), (y2, e2)
                if low[0] > high[0]:
                    low, high = high, low
                found.append((layer, x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))
            else:
                low, high = (x1, e1), (x2, e2)
                if low[0] > high[0]:
                    low, high = high, low
                found.append((layer, low[0] - low[1], y1 - half, high[0] + high[1], y1 + half))
    return found
