"""Boxes of the signal wiring on Metal1 and of the Via1 pads on it, from a DEF, as placement blockages.

A cell placed over one of these would short its Metal1 pins to a routed net, and the router would then rip that net
up and route it again. The ECO's placement and repair legalization keep new cells off them.
Usage: wire_blockages.py DEF OUTPUT   (OUTPUT: one box a line, x1 y1 x2 y2 in database units)
"""
import sys

LAYER = "Metal1"
HALF_WIDTH = 80        # half the Metal1 wire width (0.16 um), in nm
VIA_PAD = 150          # half the Via1 landing pad, rounded up
SPACING = 180          # Metal1 spacing, added on every side


def boxes(path):
    with open(path) as channel:
        inside = False
        text = []
        for line in channel:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if inside:
                text.append(line)
    tokens = " ".join(text).replace("(", " ( ").replace(")", " ) ").split()
    found = []
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token not in ("ROUTED", "NEW", "FIXED", "COVER") or index + 1 >= count or tokens[index + 1] != LAYER:
            index += 1
            continue
        index += 2
        points = []
        last = None
        while index < count and tokens[index] == "(":
            x, y = tokens[index + 1], tokens[index + 2]
            end = tokens.index(")", index)
            px = int(x) if x != "*" else last[0]
            py = int(y) if y != "*" else last[1]
            last = (px, py)
            points.append(last)
            index = end + 1
        if index < count and tokens[index] == "RECT":
            dx1, dy1, dx2, dy2 = (int(v) for v in tokens[index + 2:index + 6])
            x, y = points[-1]
            found.append((x + dx1, y + dy1, x + dx2, y + dy2))
            index += 7
        elif len(points) >= 2:
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                found.append((min(x1, x2) - HALF_WIDTH, min(y1, y2) - HALF_WIDTH,
                              max(x1, x2) + HALF_WIDTH, max(y1, y2) + HALF_WIDTH))
        elif len(points) == 1 and index < count and tokens[index] not in ("NEW", ";", "+"):
            x, y = points[0]
            found.append((x - VIA_PAD, y - VIA_PAD, x + VIA_PAD, y + VIA_PAD))
    return found


def main():
    found = boxes(sys.argv[1])
    if not found:
        sys.exit("wire_blockages: no Metal1 wiring found")
    with open(sys.argv[2], "w") as channel:
        for x1, y1, x2, y2 in found:
            channel.write(f"{x1 - SPACING} {y1 - SPACING} {x2 + SPACING} {y2 + SPACING}\n")
    print(f"wire_blockages: {len(found)} Metal1 shapes")


if __name__ == "__main__":
    main()
