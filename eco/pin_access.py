"""Cells whose Metal1 pins have no free landing for a Via1 pad on Metal2, among the wires that the ECO holds.

The ECO's router lays new wires only for the nets whose pins changed and keeps every other wire as it is, so a new
cell whose pin lies under a kept Metal2 wire can only be reached through that wire. For each listed cell, each connected
signal pin must have a Metal2 track (or its own centre) above its Metal1 shape where a Via1 pad, with the Metal2 spacing
round it, touches no kept Metal2 shape of another net. The cells that fail are written with their boxes, for the placement to move.

Usage: pin_access.py DEF CELL_LEF CELLS ROUTED_NETS OUTPUT
  CELLS: the cells to judge, a name first on each line; ROUTED_NETS: the nets to be routed, whose wires don't count.
  OUTPUT: one line a failing cell: name x1 y1 x2 y2 (database units) and its failing pins.
"""
import collections
import re
import sys

import def_wires

PAD_X = 105            # half the Via1 pad on Metal2 across the track
PAD_Y = 145            # half the Via1 pad along the track
SPACING = 210          # Metal2 spacing
CUT = 95               # half the Via1 cut: the pad's centre stays this far inside the pin
BIN = 2000             # bucket width of the kept Metal2 shapes, in database units


def read_lef(path, dbu):
    cells = {}
    name = pin = layer = None
    use = None
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": None, "pins": {}}
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif name and words[0] == "PIN":
                pin = words[1]
                use = "SIGNAL"
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT" and layer == "Metal1" and use in ("SIGNAL", "CLOCK"):
                box = tuple(round(float(value) * dbu) for value in words[1:5])
                cells[name]["pins"].setdefault(pin, []).append(box)
            elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                pin = None
                layer = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return cells


def transform(box, origin, orient, size):
    x1, y1, x2, y2 = box
    width, height = size
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient not in ("N", "FS", "S", "FN"):
        raise SystemExit(f"pin_access: orientation {orient} is not handled")
    return (origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)


def main():
    def_path, lef_path, cells_path, routed_path, output = sys.argv[1:6]
    with open(def_path) as channel:
        head = channel.read(4096)
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    masters = read_lef(lef_path, dbu)
    with open(cells_path) as channel:
        judged = {line.split()[0] for line in channel if line.strip()}
    with open(routed_path) as channel:
        routed = {line.strip() for line in channel if line.strip()}

    tracks = None
    with open(def_path) as channel:
        for line in channel:
            match = re.match(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER Metal2 ;", line)
            if match:
                tracks = tuple(int(value) for value in match.groups())
                break
    if tracks is None:
        raise SystemExit("pin_access: the DEF has no Metal2 tracks")

    placed = {}
    for name, text in def_wires.net_entries(def_path, "COMPONENTS"):
        if name in judged:
            match = re.search(r"\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not match:
                raise SystemExit(f"pin_access: cell {name} is not placed")
            placed[name] = (text.split()[2], (int(match.group(1)), int(match.group(2))), match.group(3))
    missing = judged - set(placed)
    if missing:
        raise SystemExit(f"pin_access: {len(missing)} cells are not in the DEF, such as {sorted(missing)[0]}")

    kept = collections.defaultdict(list)
    pin_nets = {}
    count = 0
    for index, (name, text) in enumerate(def_wires.net_entries(def_path)):
        head = text.split("+", 1)[0]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            if inst in placed:
                pin_nets[(inst, pin)] = index
        if name.replace("\\", "") in routed or name in routed:
            continue
        margin = 100 if "NONDEFAULTRULE" in text else 0
        for layer, x1, y1, x2, y2 in def_wires.shapes(text):
            if layer != "Metal2":
                continue
            box = (x1 - margin, y1 - margin, x2 + margin, y2 + margin, index)
            for bucket in range(box[0] // BIN, box[2] // BIN + 1):
                kept[bucket].append(box)
            count += 1

    def free(x, low, high, own):
        """Whether a pad centred at x, somewhere between low and high, keeps its spacing to every kept shape of
        another net than own."""
        left, right = x - PAD_X - SPACING, x + PAD_X + SPACING
        blocked = []
        for bucket in range(left // BIN, right // BIN + 1):
            for x1, y1, x2, y2, net in kept.get(bucket, ()):
                if net != own and x1 < right and left < x2 and y1 - PAD_Y - SPACING < high and low < y2 + PAD_Y + SPACING:
                    blocked.append((y1 - PAD_Y - SPACING, y2 + PAD_Y + SPACING))
        position = low
        for start, end in sorted(blocked):
            if start > position:
                return True
            position = max(position, end)
        return position <= high

    start, steps, step = tracks
    failing = []
    for name, (master, origin, orient) in sorted(placed.items()):
        if master not in masters:
            raise SystemExit(f"pin_access: {master} is not in the cell LEF")
        size = masters[master]["size"]
        bad = []
        for pin, rects in sorted(masters[master]["pins"].items()):
            own = pin_nets.get((name, pin))
            if own is None:
                continue
            reachable = False
            for rect in rects:
                x1, y1, x2, y2 = transform(rect, origin, orient, size)
                low, high = y1 + CUT, y2 - CUT
                if low > high:
                    low = high = (y1 + y2) // 2
                candidates = {(x1 + x2) // 2}
                first = max(0, -(-(x1 + CUT - start) // step))
                track = start + first * step
                while track <= x2 - CUT and first < steps:
                    candidates.add(track)
                    track += step
                if any(free(x, low, high, own) for x in candidates):
                    reachable = True
                    break
            if not reachable:
                bad.append(pin)
        if bad:
            x, y = origin
            failing.append(f"{name} {x} {y} {x + size[0]} {y + size[1]} {' '.join(bad)}")
    with open(output, "w") as channel:
        channel.write("".join(line + "\n" for line in failing))
    print(f"pin_access: {len(placed)} cells judged against {count} kept Metal2 shapes, {len(failing)} without access")


if __name__ == "__main__":
    main()
