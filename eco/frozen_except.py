"""Write the except list of the [frozen] table in the ECO's sign-off configuration from the patch plan.

The list names every start cell that the patch removes and every flop that it adds, the changes that the frozen
placement and clock tree may show. It stands between the two marker lines in the configuration, and everything
outside them is left as it is.
Usage: frozen_except.py REMOVED_CELLS NEW_CELLS CONFIG
"""
import sys

BEGIN = "# BEGIN except, written by eco/frozen_except.py from the patch plan (make eco_frozen)\n"
END = "# END except\n"


def main():
    removed_path, new_path, config_path = sys.argv[1:4]
    removed = []
    with open(removed_path) as channel:
        for line in channel:
            name, master, reason = line.split()
            removed.append((name, master, reason.replace("_", " ")))
    flops = []
    with open(new_path) as channel:
        for line in channel:
            name, master = line.split()
            if "dfrbp" in master or "dfrbpq" in master:
                flops.append(name.replace("\\", ""))
    if not removed or not flops:
        sys.exit("frozen_except: the plan lists no removed cell or no new flop")
    lines = [BEGIN, "except = [\n"]
    lines.append(f"  # placement: the {len(removed)} start cells that the patch removes\n")
    for index in range(0, len(removed), 8):
        chunk = ", ".join(f'"{name}"' for name, _, _ in removed[index:index + 8])
        lines.append(f"  {chunk},\n")
    lines.append(f"  # clock_tree: the {len(flops)} scan flops that the patch adds\n")
    for index in range(0, len(flops), 4):
        chunk = ", ".join(f'"{name}"' for name in sorted(flops)[index:index + 4])
        lines.append(f"  {chunk},\n")
    lines.append("]\n")
    lines.append(END)
    with open(config_path) as channel:
        text = channel.read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"frozen_except: {config_path} needs exactly one pair of marker lines")
    head, rest = text.split(BEGIN)
    _, tail = rest.split(END)
    with open(config_path, "w") as channel:
        channel.write(head + "".join(lines) + tail)
    print(f"frozen_except: {len(removed)} removed cells and {len(flops)} new flops in {config_path}")


if __name__ == "__main__":
    main()
