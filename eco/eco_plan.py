import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_netlist as eco  # noqa: E402

MAX_FANOUT = 8          # the kit's Liberty limit, which binds the clock and scan-enable leaves too
SCAN_CANDIDATES = 8     # nearest chain flops considered for a new flop's place in a chain
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
             "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}


def tcl(name):
    return "{" + name + "}"


class Plan:
    def __init__(self, liberty, new_path, start_path):
        self.cells = eco.read_liberty(liberty)
        self.new = eco.Model(eco.Netlist(new_path), self.cells)
        self.start = eco.Model(eco.Netlist(start_path), self.cells)
        self.new_values = eco.simulate(self.new)
        self.start_values = eco.simulate(self.start)
        self.db = self.start.netlist
        self.db_nets = set(self.db.drivers) | set(self.db.loads)
        self.clock_nets = eco.clock_nets(self.start)

    # LOCATIONS
    def location(self, inst):
        found = self.db.insts[inst]
        return (found.x + found.width // 2, found.y + found.height // 2)

    def net_points(self, net):
        points = []
        driver = self.db.drivers.get(net)
        for inst, pin in ([driver] if driver else []) + self.db.loads.get(net, []):
            if inst is not None and self.start.kind[inst] != "other":
                points.append(self.location(inst))
        return points

    def nearest(self, nets, point, capacity=None, loads=None):
        """The net nearest to point; with a capacity, nets whose loads (the plan's current ones where given) have
        reached it come last."""
        loads = self.db.loads if loads is None else loads
        best = None
        for net in nets:
            points = self.net_points(net)
            if not points:
                continue
            distance = min(abs(x - point[0]) + abs(y - point[1]) for x, y in points)
            if capacity is not None and len(loads.get(net, [])) >= capacity:
                distance += 10 ** 9
            if best is None or distance < best[0]:
                best = (distance, net)
        return best[1] if best else None


def main():
    liberty, new_path, start_path, description, chain_summary, chain_order, folder = sys.argv[1:8]
    os.makedirs(folder, exist_ok=True)
    plan = Plan(liberty, new_path, start_path)
    new, start, db = plan.new, plan.start, plan.db
    new_points = new.endpoints()

    # ENDPOINTS OF THE DESCRIPTION
    changed = []
    added = []
    removed = []
    with open(description) as channel:
        for line in channel:
            fields = line.split()
            if fields[0] == "changed":
                changed.append((fields[1], fields[2]))
            elif fields[0] == "added":
                added.append((fields[1], fields[2]))
            elif fields[0] == "removed":
                removed.append(fields[1])

    # The database pin behind each changed endpoint. An output port is reached at the input of its port buffer.
    def database_pin(key):
        kind, name = key
        if kind in ("D", "RESET_B", "SET_B", "GATE"):
            return (name, kind)
        if kind == "MACRO":
            inst, pin = name.rsplit("/", 1)
            return (inst, pin)
        if kind == "PORT":
            net = db.ports[name][1]
            driver = db.drivers.get(net)
            if driver is None or driver[0] is None or "_buf_" not in db.insts[driver[0]].master:
                sys.exit(f"output {name} has no port buffer")
            return (driver[0], "A")
        sys.exit(f"unknown endpoint kind {kind}")

    reconnect = {}
    clock_changes = []
    for key in changed:
        if key[0] == "CLK":
            clock_changes.append(key[1])
            continue
        inst, pin = database_pin(key)
        if inst not in db.insts or pin not in db.insts[inst].pins:
            sys.exit(f"endpoint {key} has no pin {inst}/{pin} in the database")
        reconnect[(inst, pin)] = new_points[key]

    # CONES
    # Reused database nets are chosen nearest to the cells that use them, and each choice that rests on
    # simulation is proved by ABC; a refused one is copied in the next round.
    excluded = set()
    for attempt in range(20):
        patch = eco.Patch(new, plan.new_values, start, plan.start_values, excluded)
        patch.build(list(reconnect.values()))
        for name in new.netlist.insts:
            if new.kind[name] == "gate" and name not in db.insts:
                patch.visit(new.netlist.insts[name].pins["GATE"][1])
        layout = Layout(plan, patch, reconnect)
        layout.estimate()
        claims = layout.claims()
        if not claims:
            break
        miter = eco.Miter()
        for net, target in claims:
            miter.compare((net, target), miter.net("new", new, net), miter.net("db", start, target))
        result = miter.prove(os.path.join(folder, "prove_reuse"))
        failed = [claim for claim, ok in result.items() if not ok]
        print(f"round {attempt + 1}: {len(claims)} reused nets, {len(failed)} not proved")
        if not failed:
            break
        excluded.update(failed)
    else:
        sys.exit("reused nets still unproved after 20 rounds")

    edits = Edits(plan, patch, layout)
    edits.build(reconnect, removed, clock_changes)
    edits.reuse_trees()
    edits.stitch(chain_summary, chain_order)
    edits.sweep()
    edits.keep_twins()
    edits.write(folder)


class Layout:
    """Estimated places of the new cells (the mean of what they connect to) and the database net chosen for each
    reused net."""

    def __init__(self, plan, patch, reconnect):
        self.plan = plan
        self.patch = patch
        self.reconnect = reconnect
        self.place = {}
        self.choice = {}

    def new_cells(self):
        return self.patch.copied + self.patch.new_registers

    def estimate(self):
        plan, patch = self.plan, self.patch
        netlist = plan.new.netlist
        users = collections.defaultdict(list)     # new net -> new cells reading it
        driver_of = {}
        for name in self.new_cells():
            for pin, (direction, net) in netlist.insts[name].pins.items():
                if net is None or pin == "CLK":
                    continue
                if direction == "INPUT":
                    users[net].append(name)
                else:
                    driver_of[net] = name
        anchors = collections.defaultdict(list)
        for (inst, pin), net in self.reconnect.items():
            if net in driver_of:
                anchors[driver_of[net]].append(plan.location(inst))
        for net, names in users.items():
            entry = patch.mapping.get(net)
            if entry and entry[0] == "target":
                for candidate in entry[1][:1]:
                    points = plan.net_points(candidate)
                    if points and len(points) < 20:
                        for name in names:
                            anchors[name].append(points[0])

        # relaxation over the new cells
        neighbours = collections.defaultdict(list)
        for net, names in users.items():
            if net in driver_of:
                for name in names:
                    neighbours[name].append(driver_of[net])
                    neighbours[driver_of[net]].append(name)
        for _ in range(40):
            for name in self.new_cells():
                points = list(anchors[name]) + [self.place[n] for n in neighbours[name] if n in self.place]
                if points:
                    self.place[name] = (sum(p[0] for p in points) // len(points),
                                        sum(p[1] for p in points) // len(points))
        core = [plan.location(i) for i in plan.db.insts if plan.start.kind[i] == "flop"]
        middle = (sum(p[0] for p in core) // len(core), sum(p[1] for p in core) // len(core))
        for name in self.new_cells():
            self.place.setdefault(name, middle)

        # nearest database net for every reused net
        for net, names in users.items():
            entry = patch.mapping.get(net)
            if not entry or entry[0] != "target":
                continue
            points = [self.place[n] for n in names]
            centre = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
            self.choice[net] = plan.nearest(entry[1], centre) or entry[1][0]
        for (inst, pin), net in self.reconnect.items():
            entry = patch.mapping.get(net)
            if entry and entry[0] == "target" and net not in self.choice:
                self.choice[net] = plan.nearest(entry[1], plan.location(inst)) or entry[1][0]

    def claims(self):
        result = []
        for net, chosen in self.choice.items():
            entry = self.patch.mapping[net]
            if entry[2] == "equal" or chosen != entry[1][0]:
                result.append((net, chosen))
        return result


class Edits:
    def __init__(self, plan, patch, layout):
        self.plan = plan
        self.patch = patch
        self.layout = layout
        self.nets = []           # new nets
        self.cells = []          # (name, master)
        self.connect = []        # (inst, pin, net)
        self.disconnect = []     # (inst, pin)
        self.remove = []
        self.net_name = {}
        self.cell_name = {}
        self.ties = 0
        self.reasons = {}
        self.chains = {}
        self.chain_clock = {}
        self.loads = {net: list(loads) for net, loads in plan.db.loads.items()}
        self.drivers = dict(plan.db.drivers)

    # NAMES
    def name_net(self, net):
        if net not in self.net_name:
            name = net if not net.startswith("_") and net not in self.plan.db_nets else "eco" + net.strip("\\")
            while name in self.plan.db_nets:
                name = "eco_" + name
            self.net_name[net] = name
            self.nets.append(name)
        return self.net_name[net]

    def name_cell(self, inst):
        if inst not in self.cell_name:
            name = inst if not inst.startswith("_") and inst not in self.plan.db.insts else "eco" + inst
            while name in self.plan.db.insts:
                name = "eco_" + name
            self.cell_name[inst] = name
        return self.cell_name[inst]

    def add_load(self, net, inst, pin):
        self.loads.setdefault(net, []).append((inst, pin))
        self.connect.append((inst, pin, net))

    def database_net(self, net, inst_for_ties):
        """The database net that carries a net of the patched netlist."""
        entry = self.patch.mapping[net]
        if entry[0] == "target":
            return self.layout.choice.get(net, entry[1][0])
        if entry[0] == "new":
            return self.name_net(net)
        self.ties += 1
        tie = f"eco_tie_{self.ties}"
        tie_net = f"eco_tie_net_{self.ties}"
        master = "sg13g2_tiehi" if entry[1] else "sg13g2_tielo"
        self.cells.append((tie, master))
        self.nets.append(tie_net)
        self.connect.append((tie, "L_HI" if entry[1] else "L_LO", tie_net))
        self.drivers[tie_net] = (tie, "L_HI" if entry[1] else "L_LO")
        self.layout.place[tie] = self.layout.place.get(inst_for_ties, (0, 0))
        return tie_net

    # CELLS, ENDPOINTS AND CLOCKS
    def build(self, reconnect, removed, clock_changes):
        plan, patch = self.plan, self.patch
        netlist = plan.new.netlist
        for inst in patch.copied:
            master = netlist.insts[inst].master
            name = self.name_cell(inst)
            self.cells.append((name, master))
            self.layout.place[name] = self.layout.place.pop(inst)
            for pin, (direction, net) in netlist.insts[inst].pins.items():
                if net is None:
                    continue
                if direction == "OUTPUT":
                    target = self.name_net(net)
                    self.connect.append((name, pin, target))
                    self.drivers[target] = (name, pin)
                else:
                    self.add_load(self.database_net(net, name), name, pin)

        for inst in patch.new_registers:
            cell = netlist.insts[inst]
            master = SCAN_TWIN.get(cell.master)
            if master is None:
                sys.exit(f"{inst} is a {cell.master}, which has no scan twin here")
            name = self.name_cell(inst)
            self.cells.append((name, master))
            self.layout.place[name] = self.layout.place.pop(inst)
            for pin, (direction, net) in cell.pins.items():
                if net is None or pin == "CLK":
                    continue
                if direction == "OUTPUT":
                    target = self.name_net(net)
                    self.connect.append((name, pin, target))
                    self.drivers[target] = (name, pin)
                else:
                    self.add_load(self.database_net(net, name), name, pin)
            self.clock(name, inst)
            self.scan_enable(name)

        for name in netlist.insts:
            if plan.new.kind[name] == "gate" and name not in plan.db.insts:
                sys.exit(f"new clock gate {name}: not handled yet")

        for (inst, pin), net in reconnect.items():
            old = plan.db.insts[inst].pins[pin][1]
            target = self.database_net(net, inst)
            if target == old:
                continue
            self.disconnect.append((inst, pin))
            if old is not None:
                self.loads[old].remove((inst, pin))
            self.add_load(target, inst, pin)
            self.reasons[(inst, pin)] = (old, target)

        for inst in clock_changes:
            sys.exit(f"the clock of {inst} changes: not handled yet")

        for inst in removed:
            self.remove_cell(inst, "register removed by the patch")

    # BUFFER TREES
    # Where a release buffer tree (buffers and hold cells) feeds only endpoints that now take the same new net, the
    # new net drives the top of that tree instead: the endpoints keep their nets, and the tree keeps its cells and
    # wires. The top is the highest buffer whose every endpoint below moves to the new net. A new cell that reads a
    # net inside the tree reads the net above it instead, which carries the value that the tree carried before.
    def reuse_trees(self):
        plan = self.plan
        db = plan.db
        kind = plan.start.kind

        def driver(net):
            found = db.drivers.get(net)
            return found[0] if found and found[0] is not None and found[0] in db.insts else None

        def is_buffer(inst):
            if inst is None:
                return False
            master = db.insts[inst].master
            return kind[inst] == "comb" and ("_buf_" in master or "_dlygate" in master)

        def output(inst):
            return next(net for d, net in db.insts[inst].pins.values() if d == "OUTPUT")

        def subtree(top):
            nets, buffers, leaves = [top], [], []
            stack = [top]
            while stack:
                net = stack.pop()
                for inst, pin in db.loads.get(net, []):
                    if is_buffer(inst) and inst in db.insts and pin == "A":
                        buffers.append(inst)
                        nets.append(output(inst))
                        stack.append(output(inst))
                    elif inst is None or kind.get(inst) != "other":
                        leaves.append((net, inst, pin))
            return nets, buffers, leaves

        new_cells = {name for name, master in self.cells}
        by_target = collections.defaultdict(dict)
        for key, value in self.reasons.items():
            if key != "removed":
                by_target[value[1]][key] = value[0]
        self.reused_trees = 0
        self.kept_endpoints = 0
        for target, endpoints in sorted(by_target.items()):
            if self.drivers.get(target, (None,))[0] not in new_cells:
                continue

            def inside(net):
                return all((inst, pin) in endpoints for _, inst, pin in subtree(net)[2])

            tops = set()
            for old in endpoints.values():
                if old is None or not inside(old):
                    continue
                net = old
                while is_buffer(driver(net)) and inside(db.insts[driver(net)].pins["A"][1]):
                    net = db.insts[driver(net)].pins["A"][1]
                tops.add(net)
            for top in sorted(tops):
                nets, buffers, leaves = subtree(top)
                if not buffers or top == target:
                    continue
                head = driver(top)
                if is_buffer(head):
                    above = db.insts[head].pins["A"][1]
                    moved = [(head, "A")]
                    changed = set(nets)
                else:
                    above = top
                    moved = [(inst, pin) for inst, pin in db.loads.get(top, []) if is_buffer(inst) and pin == "A"]
                    changed = set(nets[1:])
                # new readers inside the tree move above it
                for index, (inst, pin, net) in enumerate(self.connect):
                    if net in changed and (inst, pin) not in db.loads.get(net, []):
                        self.connect[index] = (inst, pin, above)
                        self.loads[net].remove((inst, pin))
                        self.loads.setdefault(above, []).append((inst, pin))
                # endpoints that the moved part feeds get their own nets back
                for net, inst, pin in leaves:
                    if net not in changed:
                        continue
                    self.connect.remove((inst, pin, target))
                    self.disconnect.remove((inst, pin))
                    self.loads[target].remove((inst, pin))
                    self.loads.setdefault(net, []).append((inst, pin))
                    del self.reasons[(inst, pin)]
                    self.kept_endpoints += 1
                # the top of the tree moves to the new net
                for inst, pin in moved:
                    self.disconnect.append((inst, pin))
                    self.loads[above].remove((inst, pin))
                    self.add_load(target, inst, pin)
                    self.reasons[(inst, pin)] = (above, target)
                self.reused_trees += 1
        print(f"buffer trees reused: {self.reused_trees}, endpoints kept on their nets: {self.kept_endpoints}")

    # A new flop takes the clock net that its source gate or port reaches nearest to it, among the leaves with
    # room under the fanout limit.
    def clock(self, name, inst):
        plan = self.plan
        source = plan.new.clock_source(inst)
        if source[0] not in ("gate", "port") or source[2]:
            sys.exit(f"{inst} is clocked from {source}")
        if source[0] == "gate":
            if source[1] not in plan.db.insts:
                sys.exit(f"{inst} is clocked by the new gate {source[1]}")
            roots = [plan.db.insts[source[1]].pins["GCLK"][1]]
        else:
            roots = [plan.db.ports[source[1]][1]]
        leaves = []
        seen = set()
        while roots:
            net = roots.pop()
            if net in seen:
                continue
            seen.add(net)
            has_flop = False
            for load, pin in plan.db.loads.get(net, []):
                if load is None:
                    continue
                kind = plan.start.kind[load]
                master = plan.db.insts[load].master
                if kind == "flop" and pin == "CLK":
                    has_flop = True
                elif kind == "comb" and ("_buf_" in master or "_inv_" in master) and pin == "A":
                    roots.append(plan.db.insts[load].pins["X" if "_buf_" in master else "Y"][1])
            if has_flop:
                leaves.append(net)
        if not leaves:
            sys.exit(f"no clock leaf found for {inst} from {source}")
        leaf = plan.nearest(leaves, self.layout.place[name], MAX_FANOUT, self.loads)
        self.add_load(leaf, name, "CLK")
        self.clock_domain = getattr(self, "clock_domain", {})
        self.clock_domain[name] = self.root_clock(source)

    def root_clock(self, source):
        plan = self.plan
        if source[0] == "port":
            return source[1]
        model = plan.new
        return self.root_clock(model.clock_source(source[1]))

    def scan_enable(self, name):
        plan = self.plan
        if not hasattr(self, "enable_nets"):
            self.enable_nets = sorted({inst.pins["SCE"][1] for inst in plan.db.insts.values()
                                       if plan.start.kind[inst.name] == "flop" and "SCE" in inst.pins})
        net = plan.nearest(self.enable_nets, self.layout.place[name], MAX_FANOUT, self.loads)
        self.add_load(net, name, "SCE")

    def remove_cell(self, inst, reason):
        if inst in self.reasons.get("removed", {}):
            return
        self.reasons.setdefault("removed", {})[inst] = reason
        self.remove.append(inst)
        for pin, (direction, net) in self.plan.db.insts[inst].pins.items():
            if net is None:
                continue
            if direction == "OUTPUT":
                if self.drivers.get(net) == (inst, pin):
                    del self.drivers[net]
            elif (inst, pin) in self.loads.get(net, []):
                self.loads[net].remove((inst, pin))

    # TWINS
    # A removed cell whose output fed exactly the endpoints that one new cell of the same master now feeds stays in
    # place with that new cell's inputs, and the new cell is not added: its endpoints keep their net and wires, and
    # neither a new net nor a removed one is left behind.
    def keep_twins(self):
        plan = self.plan
        reasons = self.reasons.get("removed", {})
        masters = dict(self.cells)
        outputs = {}
        for net, driver in self.drivers.items():
            if driver and driver[0] in masters:
                outputs.setdefault(driver[0], []).append((driver[1], net))
        candidates = {}
        for name, pins in outputs.items():
            if len(pins) == 1 and not name.startswith("eco_tie_"):
                pin, net = pins[0]
                key = (masters[name], pin, frozenset(self.loads.get(net, [])))
                candidates.setdefault(key, []).append(name)
        self.kept_twins = 0
        for inst in list(self.remove):
            if reasons.get(inst) != "drives nothing after the patch":
                continue
            cell = plan.db.insts[inst]
            pins = [(pin, net) for pin, (direction, net) in cell.pins.items() if direction == "OUTPUT" and net]
            if len(pins) != 1:
                continue
            pin, old_net = pins[0]
            loads = frozenset(plan.db.loads.get(old_net, []))
            found = candidates.get((cell.master, pin, loads))
            if not loads or not found:
                continue
            if self.keep_twin(inst, pin, old_net, found[-1], loads):
                found.pop()
                self.kept_twins += 1

    def keep_twin(self, inst, pin, old_net, twin, loads):
        plan = self.plan
        new_net = next(net for net, driver in self.drivers.items() if driver == (twin, pin))
        if any((i, p) not in self.disconnect or (i, p, new_net) not in self.connect for i, p in loads):
            return False
        # The endpoints go back to the old net.
        for i, p in loads:
            self.disconnect.remove((i, p))
            self.connect.remove((i, p, new_net))
            self.reasons.pop((i, p), None)
            self.loads[new_net].remove((i, p))
            self.loads.setdefault(old_net, []).append((i, p))
        # The kept cell reads what the twin read.
        for entry in [c for c in self.connect if c[0] == twin]:
            self.connect.remove(entry)
            _, twin_pin, net = entry
            if twin_pin == pin:
                continue
            self.loads[net].remove((twin, twin_pin))
            self.loads[net].append((inst, twin_pin))
            if plan.db.insts[inst].pins[twin_pin][1] != net:
                self.disconnect.append((inst, twin_pin))
                self.connect.append((inst, twin_pin, net))
        self.cells.remove((twin, plan.db.insts[inst].master))
        self.nets.remove(new_net)
        del self.drivers[new_net]
        self.loads.pop(new_net, None)
        self.drivers[old_net] = (inst, pin)
        self.layout.place.pop(twin, None)
        self.remove.remove(inst)
        del self.reasons["removed"][inst]
        return True

    # SCAN CHAINS
    # New flops go into a chain of their clock after one of the nearest chain flops, never after a chain's last
    # flop, preferring the shorter chain. A flop whose chain neighbour changed takes its scan input from the net
    # that carried its new predecessor before.
    def stitch(self, chain_summary, chain_order):
        plan = self.plan
        with open(chain_summary) as channel:
            for line in channel.readlines()[1:]:
                fields = line.split()
                self.chain_clock[int(fields[0])] = fields[1]
        original = collections.defaultdict(list)
        with open(chain_order) as channel:
            for line in channel:
                chain, position, name = line.split()
                original[int(chain)].append(name)
        for chain, flops in original.items():
            for name in flops:
                if name not in plan.db.insts:
                    sys.exit(f"chain {chain} flop {name} is not in the database")
        self.original = {chain: list(flops) for chain, flops in original.items()}
        self.chains = {chain: [name for name in flops if name not in self.remove]
                       for chain, flops in original.items()}
        for chain, flops in original.items():
            if flops[-1] in self.remove or flops[0] in self.remove:
                sys.exit(f"the patch removes an end of chain {chain}")

        domain = getattr(self, "clock_domain", {})
        for name in [n for n, m in self.cells if n in domain]:
            place = self.layout.place[name]
            candidates = []
            for chain, flops in self.chains.items():
                if self.chain_clock[chain] != domain[name]:
                    continue
                for position, flop in enumerate(flops[:-1]):
                    x, y = place if flop not in plan.db.insts else plan.location(flop)
                    if flop in self.layout.place:
                        x, y = self.layout.place[flop]
                    candidates.append((abs(x - place[0]) + abs(y - place[1]), chain, flop))
            candidates.sort()
            nearest = candidates[:SCAN_CANDIDATES]
            distance, chain, flop = min(nearest, key=lambda c: (len(self.chains[c[1]]), c[0]))
            flops = self.chains[chain]
            flops.insert(flops.index(flop) + 1, name)

        scan_net = {}
        for chain, flops in self.original.items():
            for name in flops:
                scan_net[name] = plan.db.insts[name].pins["SCD"][1]
        successor = {}
        for chain, flops in self.original.items():
            for a, b in zip(flops, flops[1:]):
                successor[a] = b
        q_net = {}
        for name, master in self.cells:
            if name in domain:
                q_net[name] = next(n for i, p, n in self.connect if i == name and p == "Q")
        for chain, flops in self.chains.items():
            previous_original = {b: a for a, b in zip(self.original[chain], self.original[chain][1:])}
            for a, b in zip(flops, flops[1:]):
                if b in previous_original and previous_original[b] == a:
                    continue
                carrier = q_net[a] if a in q_net else scan_net[successor[a]]
                if b not in q_net:
                    self.disconnect.append((b, "SCD"))
                    self.loads[scan_net[b]].remove((b, "SCD"))
                self.add_load(carrier, b, "SCD")

    # SWEEP
    # Cells whose outputs reach nothing are removed, then their drivers in turn. Diodes count as no load.
    def sweep(self):
        plan = self.plan
        kind = plan.start.kind

        def live_loads(net):
            return [(i, p) for i, p in self.loads.get(net, [])
                    if i is None or i not in plan.db.insts or kind[i] != "other"]

        # Only cells that drove something before the patch are candidates.
        candidates = []
        for name, inst in plan.db.insts.items():
            outputs = [net for d, net in inst.pins.values() if d == "OUTPUT" and net is not None]
            if kind[name] == "comb" and outputs and any(plan.db.loads.get(net) for net in outputs):
                candidates.append((name, outputs))
        changed = True
        while changed:
            changed = False
            for name, outputs in candidates:
                if name in self.reasons.get("removed", {}):
                    continue
                if all(not live_loads(net) for net in outputs):
                    self.remove_cell(name, "drives nothing after the patch")
                    changed = True
        for net, loads in list(self.loads.items()):
            if net in self.drivers or not loads:
                continue
            for inst, pin in loads:
                if inst is not None and inst in plan.db.insts and kind[inst] == "other" and inst not in self.remove:
                    self.remove_cell(inst, "diode on a removed net")

    def write(self, folder):
        plan = self.plan
        with open(os.path.join(folder, "edits.tcl"), "w") as channel:
            for net in self.nets:
                channel.write(f"eco_net {tcl(net)}\n")
            for name, master in self.cells:
                x, y = self.layout.place.get(name, (0, 0))
                channel.write(f"eco_cell {tcl(name)} {master} {x} {y}\n")
            for inst, pin in self.disconnect:
                channel.write(f"eco_disconnect {tcl(inst)} {pin}\n")
            for inst, pin, net in self.connect:
                channel.write(f"eco_connect {tcl(inst)} {pin} {tcl(net)}\n")
            for inst in self.remove:
                channel.write(f"eco_remove {tcl(inst)}\n")
        with open(os.path.join(folder, "removed_cells.txt"), "w") as channel:
            for inst in self.remove:
                channel.write(f"{inst} {plan.db.insts[inst].master} {self.reasons['removed'][inst].replace(' ', '_')}\n")
        with open(os.path.join(folder, "new_cells.txt"), "w") as channel:
            for name, master in self.cells:
                channel.write(f"{name} {master}\n")
        with open(os.path.join(folder, "scan_chains.txt"), "w") as channel:
            channel.write(f"{'chain':6s} {'clock':9s} {'length':>7s}  {'scan in':12s} {'scan out':12s} first flop / last flop\n")
            for chain in sorted(self.chains):
                flops = self.chains[chain]
                channel.write(f"{chain:<6d} {self.chain_clock[chain]:9s} {len(flops):7d}  {'scan_in[' + str(chain) + ']':12s} "
                              f"{'scan_out[' + str(chain) + ']':12s} {flops[0]} / {flops[-1]}\n")
        with open(os.path.join(folder, "scan_chain_order.txt"), "w") as channel:
            for chain in sorted(self.chains):
                for position, name in enumerate(self.chains[chain]):
                    channel.write(f"{chain} {position} {name}\n")
        masters = collections.Counter(master for name, master in self.cells)
        lengths = [len(self.chains[c]) for c in sorted(self.chains) if self.chain_clock[c] == "clk"]
        with open(os.path.join(folder, "plan.txt"), "w") as channel:
            channel.write(f"cells added              {len(self.cells)}\n")
            channel.write(f"  copied logic           {len(self.patch.copied)}\n")
            channel.write(f"  new registers          {len(self.patch.new_registers)}\n")
            channel.write(f"  tie cells              {self.ties}\n")
            channel.write(f"cells removed            {len(self.remove)}\n")
            channel.write(f"removed cells kept       {self.kept_twins}, each in place of a new twin\n")
            channel.write(f"endpoint pins rewired    {len([r for r in self.reasons if r != 'removed'])}\n")
            channel.write(f"reused database nets     {len(self.layout.choice)}\n")
            channel.write(f"reused buffer trees      {self.reused_trees}, keeping {self.kept_endpoints} endpoints on their nets\n")
            channel.write(f"new nets                 {len(self.nets)}\n")
            channel.write(f"clk chain lengths        {' '.join(map(str, lengths))} "
                          f"(longest / shortest {max(lengths) / min(lengths):.3f})\n")
            channel.write("\nadded cells by master\n")
            for master, count in masters.most_common():
                channel.write(f"  {master:24s} {count:5d}\n")
            removed = collections.Counter(plan.db.insts[i].master for i in self.remove)
            channel.write("\nremoved cells by master\n")
            for master, count in removed.most_common():
                channel.write(f"  {master:24s} {count:5d}\n")
        print(open(os.path.join(folder, "plan.txt")).read())


if __name__ == "__main__":
    main()
