"""The RECT patches of every regular net of a DEF, one a line: net, layer, x1, y1, x2, y2 in database units.

The detailed router adds such patches for minimum area. The held route (eco/held_route.tcl) turns each kept net's
wires into special wires by walking its wire paths, which skip patches, so it adds the patches from this list.
Usage: held_patches.py DEF OUTPUT
"""
import sys

from def_wires import net_entries, shapes


def main():
    source, output = sys.argv[1:3]
    count = 0
    with open(output, "w") as channel:
        for name, text in net_entries(source):
            for layer, x1, y1, x2, y2 in shapes(text, patches_only=True):
                channel.write(f"{name} {layer} {x1} {y1} {x2} {y2}\n")
                count += 1
    print(f"held_patches: {count} RECT patches in {source}")


if __name__ == "__main__":
    main()
