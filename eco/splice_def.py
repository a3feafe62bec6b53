"""Splices the wiring of the nets that eco/held_route.tcl laid, and its antenna diodes, into the edited DEF.

Every other line of the edited DEF stays as it is, so the kept nets keep their wires exactly. The scratch DEF's
regular nets are the routed ones: a listed net missing there, a routed wire on a net that is not listed, or a cell
that the scratch moved, stops the splice.
Usage: splice_def.py EDITED_DEF SCRATCH_DEF ROUTED_NETS OUTPUT_DEF
"""
import re
import sys

import def_wires


def unescape(name):
    return name.replace("\\", "")


def placement(text):
    match = re.search(r"\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
    return match.groups() if match else None


def main():
    edited_path, scratch_path, routed_path, output_path = sys.argv[1:5]
    with open(routed_path) as channel:
        routed = {unescape(line.strip()) for line in channel if line.strip()}

    scratch_nets = {}
    for name, text in def_wires.net_entries(scratch_path):
        if unescape(name) in routed:
            scratch_nets[unescape(name)] = text
        elif "ROUTED" in text.split():
            raise SystemExit(f"splice_def: the scratch routed {name}, which is not listed")
    missing = routed - set(scratch_nets)
    if missing:
        raise SystemExit(f"splice_def: {len(missing)} listed nets are not routed in the scratch, such as "
                         f"{sorted(missing)[0]}")
    scratch_cells = dict(def_wires.net_entries(scratch_path, "COMPONENTS"))
    edited_cells = dict(def_wires.net_entries(edited_path, "COMPONENTS"))
    for name, text in edited_cells.items():
        if name not in scratch_cells or placement(scratch_cells[name]) != placement(text):
            raise SystemExit(f"splice_def: the scratch moved or lost cell {name}")
    added = [text for name, text in scratch_cells.items() if name not in edited_cells]

    output = []
    section = None
    entry = []
    replaced = 0
    with open(edited_path) as channel:
        for line in channel:
            if section is None:
                match = re.match(r"(COMPONENTS|NETS) (\d+) ;", line)
                if match:
                    section = match.group(1)
                    if section == "COMPONENTS":
                        line = f"COMPONENTS {int(match.group(2)) + len(added)} ;\n"
                output.append(line)
                continue
            if line.startswith("END " + section):
                if section == "COMPONENTS":
                    output.extend(added)
                output.append(line)
                section = None
                continue
            entry.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(entry)
                entry = []
                name = unescape(text.split()[1])
                if section == "NETS" and name in scratch_nets:
                    text = scratch_nets[name]
                    replaced += 1
                output.append(text)
    if replaced != len(routed):
        raise SystemExit(f"splice_def: {replaced} nets replaced, {len(routed)} listed")
    with open(output_path, "w") as channel:
        channel.write("".join(output))
    print(f"splice_def: {replaced} nets with new wiring, {len(added)} cells added (antenna diodes)")


if __name__ == "__main__":
    main()
