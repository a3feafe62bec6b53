"""How close the ECO's new wires come to held wires of nets with a non-default rule (the clock trunks).

The held route turns every kept net into special wires, and the scratch router holds new wires only to the LEF's
spacing from them, not to a kept net's non-default spacing; sign-off's routing check does the same. This measures
what that leaves: each pair of a routed net's shape and a held non-default-rule net's shape on one layer whose gap
is below that rule's spacing on the layer. Shapes are those of eco/def_wires.py, so a via counts as a pad of the
largest half size that the kit's vias have, and a gap may read smaller than it is, never larger. It is a
measurement, not a pass or fail. With "all" in place of the lists, every net without a rule counts as routed: that
measures a layout that the router laid whole, such as release 1.1's, where it held the rules itself, and so shows
how many pairs the pad estimate alone brings.
Usage: ndr_spacing.py DEF OUTPUT ROUTED_LIST... | ndr_spacing.py DEF OUTPUT all
"""
import math
import re
import sys
from collections import defaultdict

from def_wires import net_entries, shapes

BUCKET = 2000


def rules(path):
    """Spacing of each non-default rule on each layer, from the DEF's NONDEFAULTRULES section."""
    found = {}
    rule = None
    inside = False
    with open(path) as channel:
        for line in channel:
            if line.startswith("NONDEFAULTRULES"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NONDEFAULTRULES"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                rule = words[1]
                found[rule] = {}
            elif words[:2] == ["+", "LAYER"] and "SPACING" in words:
                found[rule][words[2]] = int(words[words.index("SPACING") + 1])
    if not found:
        raise SystemExit(f"ndr_spacing: {path} has no non-default rule")
    return found


def gap(a, b):
    dx = max(0, max(a[1], b[1]) - min(a[3], b[3]))
    dy = max(0, max(a[2], b[2]) - min(a[4], b[4]))
    return math.hypot(dx, dy) if dx and dy else max(dx, dy)


def main():
    source, output = sys.argv[1:3]
    every = sys.argv[3:] == ["all"]
    routed = set()
    for path in [] if every else sys.argv[3:]:
        with open(path) as channel:
            routed.update(line.strip() for line in channel if line.strip())
    spacing = rules(source)
    held = defaultdict(list)
    new = []
    held_nets = 0
    for name, text in net_entries(source):
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
        if every and not match:
            routed.add(name)
        if match and name not in routed:
            held_nets += 1
            for shape in shapes(text):
                limit = spacing[match.group(1)].get(shape[0])
                if limit is None:
                    continue
                for bx in range((shape[1] - limit) // BUCKET, (shape[3] + limit) // BUCKET + 1):
                    for by in range((shape[2] - limit) // BUCKET, (shape[4] + limit) // BUCKET + 1):
                        held[(shape[0], bx, by)].append((name, limit, shape))
        elif name in routed:
            new.extend((name, shape) for shape in shapes(text))
    close = {}
    for name, shape in new:
        for bx in range(shape[1] // BUCKET, shape[3] // BUCKET + 1):
            for by in range(shape[2] // BUCKET, shape[4] // BUCKET + 1):
                for held_name, limit, held_shape in held.get((shape[0], bx, by), ()):
                    distance = gap(shape, held_shape)
                    if distance < limit:
                        key = (name, held_name, shape[0])
                        close[key] = min(distance, close.get(key, limit))
    by_layer = defaultdict(list)
    for (name, held_name, layer), distance in close.items():
        by_layer[layer].append(distance)
    with open(output, "w") as channel:
        channel.write(f"ndr_spacing: {len(routed)} routed nets, {held_nets} held nets with a non-default rule\n")
        channel.write(f"pairs of a routed net and a held rule net closer than the rule's spacing: {len(close)}\n")
        for layer in sorted(by_layer):
            gaps = sorted(by_layer[layer])
            channel.write(f"  {layer}: {len(gaps)} pairs, smallest gap {gaps[0]:.0f} nm\n")
        for (name, held_name, layer), distance in sorted(close.items(), key=lambda item: item[1])[:20]:
            channel.write(f"  {layer} {distance:.0f} nm: {name} beside {held_name}\n")
    print(open(output).read(), end="")


if __name__ == "__main__":
    main()
