import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_netlist as eco  # noqa: E402


def main():
    liberty, new_path, patched_path, description, folder = sys.argv[1:6]
    os.makedirs(folder, exist_ok=True)
    cells = eco.read_liberty(liberty)
    new = eco.Model(eco.Netlist(new_path), cells)
    patched = eco.Model(eco.Netlist(patched_path), cells)
    new_values = eco.simulate(new)
    patched_values = eco.simulate(patched)
    zero = new.zero

    def value(values, net):
        return values.get(net, zero) if net is not None else zero

    new_points = new.endpoints()
    patched_points = patched.endpoints()
    problems = []
    for key, net in sorted(new_points.items()):
        if key[0] == "PORT" and key[1].startswith("scan_out"):
            continue
        if key not in patched_points:
            problems.append(f"missing {key[0]} {key[1]}")
        elif (value(new_values, net) != value(patched_values, patched_points[key])).any():
            problems.append(f"differs {key[0]} {key[1]}")
    for key in patched_points:
        if key not in new_points:
            problems.append(f"extra {key[0]} {key[1]}")

    # CLOCKS
    for name in new.netlist.insts:
        if new.kind[name] in ("flop", "gate") and name in patched.netlist.insts:
            new_source = new.clock_source(name)
            patched_source = patched.clock_source(name)
            if new_source[0] != patched_source[0] or new_source[1] != patched_source[1]:
                problems.append(f"clock {name}: {patched_source[:2]}, netlist {new_source[:2]}")

    # PROOF OF THE PATCHED ENDPOINTS
    touched = []
    with open(description) as channel:
        for line in channel:
            fields = line.split()
            if fields[0] in ("changed", "added") and fields[1] != "CLK":
                touched.append((fields[1], fields[2]))
    proved = {}
    if touched:
        miter = eco.Miter()
        for key in touched:
            if key in patched_points:
                miter.compare(key, miter.net("new", new, new_points[key]), miter.net("db", patched, patched_points[key]))
        proved = miter.prove(os.path.join(folder, "prove_patch"))
        for key, ok in proved.items():
            if not ok:
                problems.append(f"not proved {key[0]} {key[1]}")

    report = os.path.join(folder, "verify.txt")
    with open(report, "w") as channel:
        channel.write(f"endpoints compared by simulation  {len(new_points)}\n")
        channel.write(f"patched endpoints proved by ABC   {sum(proved.values())} of {len(touched)}\n")
        for problem in problems:
            channel.write(f"FAIL: {problem}\n")
        channel.write("PASS\n" if not problems else f"{len(problems)} problems\n")
    print(open(report).read()[:3000])
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
