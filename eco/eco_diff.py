import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_netlist as eco  # noqa: E402


def main():
    liberty, old_path, new_path, folder = sys.argv[1:5]
    os.makedirs(folder, exist_ok=True)
    cells = eco.read_liberty(liberty)
    old = eco.Model(eco.Netlist(old_path), cells)
    new = eco.Model(eco.Netlist(new_path), cells)
    old_values = eco.simulate(old)
    new_values = eco.simulate(new)
    zero = old.zero

    def value(values, net):
        return values.get(net, zero) if net is not None else zero

    # ENDPOINTS BY SIMULATION
    old_points = old.endpoints()
    new_points = new.endpoints()
    changed = {}
    same = []
    for key, net in new_points.items():
        if key not in old_points:
            continue
        if (value(new_values, net) != value(old_values, old_points[key])).any():
            changed[key] = "differs in simulation"
        else:
            same.append(key)
    added = sorted(key for key in new_points if key not in old_points)
    removed = sorted(key for key in old_points if key not in new_points)

    # CLOCKS
    for name, inst in new.netlist.insts.items():
        if new.kind[name] in ("flop", "gate") and name in old.netlist.insts:
            if new.clock_source(name) != old.clock_source(name):
                changed[("CLK", name)] = f"clock from {new.clock_source(name)[:2]}, was {old.clock_source(name)[:2]}"

    # SUSPECT CONES
    # An endpoint equal in simulation is proved equal when its cone holds a net that depends on a new register or
    # whose function the release netlist has nowhere, since a rare difference can hide there.
    old_functions = {v.tobytes() for v in old_values.values()}
    new_registers = {name for name, inst in new.netlist.insts.items()
                     if new.kind[name] == "flop" and name not in old.netlist.insts}
    suspect = {}

    def is_suspect(root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in suspect:
                stack.pop()
                continue
            driver = new.netlist.drivers.get(net)
            if driver is None or driver[0] is None or new.kind[driver[0]] != "comb":
                suspect[net] = driver is not None and driver[0] in new_registers
                stack.pop()
                continue
            inst = new.netlist.insts[driver[0]]
            inputs = [n for d, n in inst.pins.values() if d == "INPUT" and n is not None]
            pending = [n for n in inputs if n not in suspect]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            suspect[net] = value(new_values, net).tobytes() not in old_functions or any(suspect[n] for n in inputs)
        return suspect[root]

    to_prove = [key for key in same if new_points[key] is not None and is_suspect(new_points[key])]
    proved = {}
    if to_prove:
        miter = eco.Miter()
        for key in to_prove:
            miter.compare(key, miter.net("old", old, old_points[key]), miter.net("new", new, new_points[key]))
        proved = miter.prove(os.path.join(folder, "prove_endpoints"))
        for key in to_prove:
            if not proved[key]:
                changed[key] = "not proved equal"

    # PATCH AGAINST THE RELEASE NETLIST
    # The same cone copy as on the database, here against the release netlist, gives the patch's size before the
    # ECO runs. Reused nets that ABC does not prove equal are copied instead.
    endpoint_nets = [new_points[key] for key in list(changed) + added if key in new_points]
    excluded = set()
    for attempt in range(20):
        patch = eco.Patch(new, new_values, old, old_values, excluded)
        patch.build(endpoint_nets)
        claims = patch.claims()
        if not claims:
            break
        miter = eco.Miter()
        for net, target in claims:
            miter.compare((net, target), miter.net("new", new, net), miter.net("old", old, target))
        result = miter.prove(os.path.join(folder, "prove_reuse"))
        failed = [claim for claim, ok in result.items() if not ok]
        if not failed:
            break
        excluded.update(failed)
    else:
        sys.exit("reused nets still unproved after 20 rounds")

    # DESCRIPTION
    masters = collections.Counter(new.netlist.insts[name].master for name in patch.copied)
    removed_registers = sorted({key[1] for key in removed if key[0] in ("D", "GATE")})
    description = os.path.join(folder, "patch.txt")
    with open(description, "w") as channel:
        for key in sorted(changed):
            channel.write(f"changed {key[0]} {key[1]} {changed[key].replace(' ', '_')}\n")
        for key in added:
            channel.write(f"added {key[0]} {key[1]}\n")
        for name in removed_registers:
            channel.write(f"removed {name}\n")
        for name in patch.new_registers:
            channel.write(f"register {name} {new.netlist.insts[name].master}\n")
        for name in patch.copied:
            channel.write(f"copy {name} {new.netlist.insts[name].master}\n")

    report = os.path.join(folder, "eco_diff.txt")
    by_group = collections.Counter((key[0], key[1].split(".")[0].split("\\[")[0]) for key in changed)
    with open(report, "w") as channel:
        channel.write(f"endpoints compared       {len(same) + len(changed) - sum(1 for k in changed if k[0] == 'CLK')}\n")
        channel.write(f"changed endpoints        {len(changed)}\n")
        channel.write(f"  proved by ABC equal    {sum(1 for k in to_prove if proved.get(k))} of {len(to_prove)} suspect\n")
        channel.write(f"new endpoints            {len(added)}\n")
        channel.write(f"removed registers        {len(removed_registers)}\n")
        channel.write(f"new registers            {len(patch.new_registers)}\n")
        channel.write(f"cone cells to copy       {len(patch.copied)}\n")
        channel.write(f"reused release nets      {len(patch.claims())} proved, {len(excluded)} refused\n")
        channel.write(f"patch size in cells      {len(patch.copied) + len(patch.new_registers)}\n")
        channel.write("\nchanged endpoints by kind and unit\n")
        for (kind, unit), count in sorted(by_group.items()):
            channel.write(f"  {kind:8s} {unit:40s} {count:5d}\n")
        channel.write("\ncopied cells by master\n")
        for master, count in masters.most_common():
            channel.write(f"  {master:24s} {count:5d}\n")
        channel.write("\nnew registers\n")
        for name in patch.new_registers:
            channel.write(f"  {name}\n")
        if removed_registers:
            channel.write("\nremoved registers\n")
            for name in removed_registers:
                channel.write(f"  {name}\n")
    print(open(report).read())


if __name__ == "__main__":
    main()
