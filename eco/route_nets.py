"""The nets that the ECO's router lays again, and those that keep their wires although their pins changed.

A net that only lost pins of removed cells keeps the wire that still joins all its remaining pins, with a stub to
each removed cell's place. A net that lost a pin which another net now takes is routed again, since its wire still
lands on that pin. Every other net whose pins changed, and every new net, is routed again.
Usage: route_nets.py START_DUMP PATCHED_DUMP CHANGED_NETS ROUTE_OUTPUT KEPT_OUTPUT
"""
import sys


def net_pins(path):
    pins = {}
    insts = set()
    inst = None
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if words[0] == "inst":
                inst = words[1]
                insts.add(inst)
            elif words[0] == "pin" and words[3] != "-":
                pins.setdefault(words[3], set()).add(f"{inst}/{words[1]}")
            elif words[0] == "port":
                pins.setdefault(words[3], set()).add(f"port/{words[1]}")
    return pins, insts


def main():
    start_path, patched_path, changed_path, route_path, kept_path = sys.argv[1:6]
    start, _ = net_pins(start_path)
    patched, patched_insts = net_pins(patched_path)
    with open(changed_path) as channel:
        changed = [line.strip() for line in channel if line.strip()]
    route, kept = [], []
    for name in changed:
        lost = start.get(name, set()) - patched.get(name, set())
        if (name in start and name in patched and patched[name] < start[name]
                and all(pin.rsplit("/", 1)[0] not in patched_insts for pin in lost if not pin.startswith("port/"))):
            kept.append(name)
        else:
            route.append(name)
    with open(route_path, "w") as channel:
        channel.write("".join(name + "\n" for name in route))
    with open(kept_path, "w") as channel:
        channel.write("".join(name + "\n" for name in kept))
    print(f"route_nets: {len(changed)} nets with changed pins, {len(route)} to route, {len(kept)} only lost pins "
          "of removed cells and keep their wires")


if __name__ == "__main__":
    main()
