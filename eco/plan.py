"""Netlist patch of a functional ECO: changed registers' fan-in cones, from the old and new
synthesis, to be copied into the routed database by eco/netlist.tcl.

Usage: plan.py OLD_SYNTH NEW_SYNTH FINAL PLAN REPORT, where the first three are dumps
written by eco/dump_netlist.tcl.
"""

import glob
import gzip
import hashlib
import os
import random
import re
import sys

TOKEN = re.compile(r"\{([^}]*)\}|(\S+)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC|ICG)")
CHAINS_OF_CLOCK = {"clk_core": [0, 1, 2, 3, 4], "clk_axi": [5], "clk_pix": [6, 7]}
PREFIX = "eco1_"

# Nets that the patch moves to a new source in one unit: (old net, new net, unit). The
# unit's loads of the old net take the new net, and both count as one leaf when endpoints
# are compared, so that the unit's logic stays in place. The register unit reads the core
# reset through a synchroniser of its own, and without this every read data register's
# cone would be copied.
REWIRED = [("core_reset", "core_reset_at_axi", "u_regs/")]


def words(line):
    return [braced or bare for braced, bare in TOKEN.findall(line)] if "{" in line else line.split()


class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.kinds = {}
        self.places = {}
        self.pins = {}
        self.ports = {}
        self.driver = {}
        self.loads = {}
        with open(path) as source:
            for line in source:
                fields = words(line)
                if fields[0] == "I":
                    _, name, master, kind, _status, x, y = fields
                    self.masters[name] = master
                    self.kinds[name] = kind
                    self.places[name] = (int(x), int(y))
                    self.pins[name] = {}
                elif fields[0] == "P":
                    _, name, pin, direction, net = fields
                    self.pins[name][pin] = net
                    if direction == "OUTPUT":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
                elif fields[0] == "B":
                    _, name, direction, net = fields
                    self.ports[name] = (direction, net)
                    if direction == "INPUT":
                        self.driver[net] = ("@port", name)
                    else:
                        self.loads.setdefault(net, []).append(("@port", name))
        self.hashes = {}
        self.values = {}
        self.aliases = {}

    def role(self, inst):
        master = self.masters[inst]
        if self.kinds[inst] == "BLOCK":
            return "macro"
        if SEQUENTIAL.match(master):
            return "register"
        if master.startswith("TIE"):
            return "tie"
        return "gate"

    def inputs(self, inst):
        return {pin: net for pin, net in self.pins[inst].items() if self.driver.get(net) != (inst, pin)}

    def digest(self, net):
        """Structure of a net's fan-in cone back to registers, macros and ports."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.hashes:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                key = ("undriven",)
            elif source[0] == "@port":
                key = ("port", source[1])
            elif self.role(source[0]) in ("register", "macro"):
                key = ("register", base_name(source[0]), source[1])
            elif self.role(source[0]) == "tie":
                key = ("tie", self.masters[source[0]][:6])
            else:
                inputs = sorted(self.inputs(source[0]).items())
                missing = [n for _, n in inputs if n not in self.hashes]
                if missing:
                    stack.extend(missing)
                    continue
                key = ("gate", self.masters[source[0]], source[1],
                       tuple((pin, self.hashes[n]) for pin, n in inputs))
            self.hashes[top] = hashlib.blake2b(repr(key).encode(), digest_size=16).digest()
            stack.pop()
        return self.hashes[net]

    def signature(self, net, functions):
        """Values of a net under the random patterns of its cone's leaves."""
        values = self.values
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            source = self.driver.get(top)
            if top in self.aliases:
                if self.aliases[top] not in values:
                    stack.append(self.aliases[top])
                    continue
                value = values[self.aliases[top]]
            elif source is None:
                value = 0
            elif source[0] == "@port":
                value = pattern(("port", source[1]))
            elif self.role(source[0]) in ("register", "macro"):
                value = pattern(("register", base_name(source[0]), source[1]))
            elif self.role(source[0]) == "tie":
                value = MASK if self.masters[source[0]].startswith("TIEHI") else 0
            else:
                inputs = self.inputs(source[0])
                missing = [n for n in inputs.values() if n not in values]
                if missing:
                    stack.extend(missing)
                    continue
                code = functions.get((self.masters[source[0]], source[1]))
                if code is None:
                    sys.exit(f"no function for {self.masters[source[0]]} {source[1]}")
                value = eval(code, {}, {pin: values[n] for pin, n in inputs.items()}) & MASK
            values[top] = value
            stack.pop()
        return values[net]

    def endpoints(self):
        """Register and macro inputs and output ports, by a name that both synthesis runs share."""
        ends = {}
        for inst in self.masters:
            if self.role(inst) in ("register", "macro"):
                for pin, net in self.inputs(inst).items():
                    ends[(base_name(inst), pin)] = net
        for name, (direction, net) in self.ports.items():
            if direction == "OUTPUT":
                ends[("@port", name)] = net
        return ends


# Random patterns for the functional signature, in bands of different density, so that
# wide decodes (an address equal to 0, say) are hit as well as balanced logic. A band of
# density 2^-k is the AND of k random words, and its complement band the OR.
BAND_BITS = 4096
BANDS = [(1, "and"), (4, "and"), (4, "or"), (7, "and"), (7, "or")]
WIDTH = BAND_BITS * len(BANDS)
MASK = (1 << WIDTH) - 1


def pattern(key):
    generator = random.Random(repr(key))
    value = 0
    for index, (words_in, join) in enumerate(BANDS):
        band = generator.getrandbits(BAND_BITS)
        for _ in range(words_in - 1):
            word = generator.getrandbits(BAND_BITS)
            band = band & word if join == "and" else band | word
        value |= band << (index * BAND_BITS)
    return value


def cell_functions(masters):
    """Output functions of the kit's cells, from their slow-corner Liberty, as Python code."""
    wanted = set(masters)
    functions = {}
    libraries = glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*"))
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            cell = pin = None
            for line in source:
                match = re.match(r"\s*cell\s*\((\w+)\)", line)
                if match:
                    cell = match.group(1) if match.group(1) in wanted else None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\((\w+)\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin:
                    code = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(code, f"{cell}.{pin}", "eval")
    return functions


def base_name(inst):
    return inst.split("$")[0]


def function(master):
    match = re.match(r"^([A-Z0-9]+?)x[p0-9]+_ASAP7", master)
    name = match.group(1) if match else master
    return {"SDFH": "DFFHQN", "SDFL": "DFFLQN"}.get(name, name)


def scan_master(master):
    match = re.match(r"^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$", master)
    if not match:
        sys.exit(f"no scan twin for a new register of {master}")
    edge, drive, flavour = match.groups()
    return f"SDF{edge}x{drive}_ASAP7_75t_{flavour}"


def module_of(name):
    return name.rsplit("/", 1)[0] + "/" if "/" in name else ""


def main(old_path, new_path, final_path, plan_path, report_path):
    old = Netlist(old_path)
    new = Netlist(new_path)
    final = Netlist(final_path)
    report = []

    # At four pipes the core sits in u_dprx, so the rewired names take the wrapper's path
    top = next((path for path in ("", "u_dprx/") if path + REWIRED[0][0] in old.driver), "")
    rewired = [(top + old_net, top + new_net, top + unit) for old_net, new_net, unit in REWIRED]
    for old_net, new_net, _ in rewired:
        for netlist, net in ((old, old_net), (new, old_net), (new, new_net)):
            if net not in netlist.driver:
                sys.exit(f"rewired net {net} is not in a synthesised netlist")
        new.aliases[new_net] = old_net

    # Final registers by the name that synthesis gave them
    final_registers = {base_name(i): i for i in final.masters if final.role(i) in ("register", "macro")}

    # Endpoints whose function changed
    # Synthesis of the patched RTL also restructures modules that the patch leaves alone, so
    # an endpoint counts as changed only where its function differs under the patterns. The
    # sign-off's equivalence check proves the result against the new synthesis.
    functions = cell_functions(set(old.masters.values()) | set(new.masters.values()))
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    restructured = sum(1 for key, net in new_ends.items()
                       if key in old_ends and new.digest(net) != old.digest(old_ends[key]))
    changed = sorted(key for key, net in new_ends.items()
                     if key not in old_ends or new.signature(net, functions) != old.signature(old_ends[key], functions))
    report.append(f"endpoints: {len(new_ends)}, restructured by synthesis: {restructured}")
    old_registers = {base_name(i) for i in old.masters if old.role(i) in ("register", "macro")}
    new_registers = {base_name(i): i for i in new.masters if new.role(i) in ("register", "macro")}
    added_registers = sorted(set(new_registers) - old_registers)
    removed_registers = sorted(old_registers - set(new_registers))
    report.append(f"changed endpoints: {len(changed)}")
    report += [f"  {inst} {pin}" for inst, pin in changed]
    report.append(f"new registers: {len(added_registers)}")
    report += [f"  {name}" for name in added_registers]
    report.append(f"removed registers: {len(removed_registers)}")
    report += [f"  {name}" for name in removed_registers]
    for name in removed_registers + [key[0] for key in changed if key[0] != "@port"]:
        if name not in final_registers and name not in added_registers:
            sys.exit(f"register {name} is not in the final database")

    # Old nets that the final database still carries unchanged, by structure and module. A net
    # of another module can have the same cone (an inverted reset, say) but lies far away.
    reusable = {}
    for net, source in old.driver.items():
        if source[0] == "@port" or old.role(source[0]) != "gate":
            continue
        final_source = final.driver.get(net)
        if final_source is None or final_source[0] != source[0]:
            continue
        if function(final.masters[source[0]]) != function(old.masters[source[0]]):
            continue
        reusable.setdefault((module_of(source[0]), old.digest(net)), net)

    # Port nets after their buffer
    def port_net(name):
        direction, net = final.ports[name]
        loads = final.loads.get(net, [])
        if len(loads) == 1 and loads[0][0] != "@port" and final.masters[loads[0][0]].startswith("BUF"):
            return final.pins[loads[0][0]]["Y"]
        return net

    # Synthesis buffers are not copied: their loads take the buffer's input net, and repair
    # buffers the new nets where they need it.
    def through_buffers(net):
        source = new.driver.get(net)
        while source and source[0] != "@port" and new.role(source[0]) == "gate" and new.masters[source[0]].startswith("BUF"):
            net = new.pins[source[0]]["A"]
            source = new.driver.get(net)
        return net

    # Cones to copy
    mapped = {}
    gates = []
    unused_outputs = []
    reused = 0
    pending = [through_buffers(new_ends[key]) for key in changed]
    pending += [through_buffers(new_net) for _, new_net, _ in rewired]
    while pending:
        net = pending.pop()
        if net in mapped:
            continue
        source = new.driver.get(net)
        if source is None:
            sys.exit(f"new net {net} has no driver")
        if source[0] == "@port":
            mapped[net] = ("final", port_net(source[1]))
            continue
        role = new.role(source[0])
        if role in ("register", "macro"):
            name = base_name(source[0])
            if name in added_registers:
                mapped[net] = ("new", module_of(net) + PREFIX + net.rsplit("/", 1)[-1])
            else:
                final_net = final.pins[final_registers[name]].get(source[1])
                if final_net:
                    mapped[net] = ("final", final_net)
                else:
                    mapped[net] = ("new", module_of(net) + PREFIX + net.rsplit("/", 1)[-1])
                    unused_outputs.append((final_registers[name], source[1], mapped[net][1]))
            continue
        if role == "tie":
            mapped[net] = ("tie", new.masters[source[0]])
            continue
        digest = (module_of(source[0]), new.digest(net))
        if digest in reusable:
            mapped[net] = ("final", reusable[digest])
            reused += 1
            continue
        mapped[net] = ("new", module_of(net) + PREFIX + net.rsplit("/", 1)[-1])
        gates.append(source[0])
        pending.extend(through_buffers(n) for n in new.inputs(source[0]).values())
    for net in list(new.driver):
        if through_buffers(net) in mapped:
            mapped.setdefault(net, mapped[through_buffers(net)])
    report.append(f"gates copied: {len(gates)}, old nets reused as cone inputs: {reused}")

    # Instances to create: copied gates and new registers
    created = {}
    for inst in gates:
        created[inst] = (module_of(inst) + PREFIX + inst.rsplit("/", 1)[-1], new.masters[inst])
    for name in added_registers:
        inst = new_registers[name]
        created[inst] = (inst, scan_master(new.masters[inst]))
    for inst, (name, _) in created.items():
        if name in final.masters:
            sys.exit(f"new instance {name} is already in the final database")

    # Places: each new cell at the mean of its neighbours, the start cells held
    neighbours = {inst: [] for inst in created}
    final_of_net = {}
    for inst in created:
        for pin, net in new.pins[inst].items():
            if pin == "CLK":
                continue
            kind, target = mapped.get(net, (None, None))
            peers = [i for i, _ in new.loads.get(net, []) + [new.driver.get(net, ("@port", ""))]
                     if i != inst and i != "@port"]
            for peer in peers:
                if peer in created:
                    neighbours[inst].append(("new", peer))
                elif new.role(peer) in ("register", "macro") and base_name(peer) in final_registers:
                    neighbours[inst].append(("final", final_registers[base_name(peer)]))
            if kind == "final":
                final_of_net[net] = target
                for peer, _ in final.loads.get(target, []) + [final.driver.get(target, ("@port", ""))]:
                    if peer != "@port" and final.role(peer) != "gate":
                        neighbours[inst].append(("final", peer))
    module_centre = {}
    for name, place in final.places.items():
        if final.kinds[name] == "CORE" and final.role(name) in ("gate", "register"):
            module_centre.setdefault(module_of(name), []).append(place)
    module_centre = {m: (sum(p[0] for p in ps) // len(ps), sum(p[1] for p in ps) // len(ps))
                     for m, ps in module_centre.items()}
    places = {inst: module_centre.get(module_of(inst), (0, 0)) for inst in created}
    for _ in range(30):
        for inst in created:
            points = [places[p] if kind == "new" else final.places[p] for kind, p in neighbours[inst]]
            if points:
                places[inst] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))

    # Clocks: the leaf net of the nearest start register on the same clock port
    def clock_port(netlist, inst):
        net = netlist.pins[inst].get("CLK")
        while net is not None:
            source = netlist.driver.get(net)
            if source is None:
                return ""
            if source[0] == "@port":
                return source[1]
            master = netlist.masters[source[0]]
            pin = "CLK" if master.startswith("ICG") else "A"
            if not re.match(r"^(BUF|INV|HB|ICG)", master):
                return ""
            net = netlist.pins[source[0]].get(pin)
        return ""

    final_clock = {}
    for name in final.masters:
        if final.masters[name].startswith("SDF"):
            final_clock.setdefault(clock_port(final, name), []).append(name)

    plan = []
    clock_of = {}
    for name in added_registers:
        inst = new_registers[name]
        port = clock_port(new, inst)
        candidates = [f for f in final_clock.get(port, []) if module_of(f) == module_of(inst)] or final_clock.get(port, [])
        if not candidates:
            sys.exit(f"no start register on {port} for {inst}")
        x, y = places[inst]
        nearest = min(candidates, key=lambda f: abs(final.places[f][0] - x) + abs(final.places[f][1] - y))
        clock_of[inst] = port
        plan.append(("clock", inst, final.pins[nearest]["CLK"]))
        report.append(f"  {inst} on {port}, clocked from the net of {nearest}")

    # A start net that the new cells read may already have a buffer tree (the port buffers
    # and the repair's fan-out trees). Each new input takes the net of that tree whose
    # driver lies nearest, so that the start cells' loads and wires stay as they were.
    def buffer_tree(net):
        tree = [net]
        for member in tree:
            for load, pin in final.loads.get(member, []):
                if load != "@port" and final.masters[load].startswith("BUF") and pin == "A":
                    tree.append(final.pins[load]["Y"])
        return tree

    trees = {}

    def nearest_net(net, place):
        if net not in trees:
            trees[net] = [(member, final.places[final.driver[member][0]]) for member in buffer_tree(net)
                          if final.driver.get(member, ("@port",))[0] != "@port"] or [(net, place)]
        return min(trees[net], key=lambda entry: abs(entry[1][0] - place[0]) + abs(entry[1][1] - place[1]))[0]

    # Netlist edits
    edits = []
    new_nets = sorted({target for kind, target in mapped.values() if kind == "new"})
    start_loads = {}
    for net in new_nets:
        edits.append(("net", net))
    for inst, (name, master) in sorted(created.items()):
        x, y = places[inst]
        edits.append(("inst", name, master, x, y))
    for inst, (name, master) in sorted(created.items()):
        for pin, net in sorted(new.inputs(inst).items()):
            if pin == "CLK" and new.role(inst) == "register":
                continue
            kind, target = mapped[net]
            if kind == "tie":
                edits.append(("tie", name, pin, target))
            elif kind == "final":
                start_loads.setdefault(nearest_net(target, places[inst]), []).append((name, pin, places[inst]))
            else:
                edits.append(("connect", name, pin, target))
        for pin, net in sorted(new.pins[inst].items()):
            if new.driver.get(net) == (inst, pin) and net in mapped:
                edits.append(("connect", name, pin, mapped[net][1]))
    # Start nets that feed two or more new inputs feed them through one new buffer, so that
    # the start net gains a single load. Without it the copied address decode added up to 14
    # loads to one branch of an axi_araddr tree and 3 to the AXI reset branch, and the read
    # path of axi_rdata[0], which the patch does not touch, lost 11.4 ps (first build of
    # dprx_eco1).
    isolated = 0
    for net, loads in sorted(start_loads.items()):
        if len(loads) < 2:
            for name, pin, _ in loads:
                edits.append(("connect", name, pin, net))
            continue
        buffer = f"{module_of(loads[0][0])}{PREFIX}isolate_{isolated}"
        branch = f"{module_of(loads[0][0])}{PREFIX}isolated_{isolated}"
        isolated += 1
        x = sum(place[0] for _, _, place in loads) // len(loads)
        y = sum(place[1] for _, _, place in loads) // len(loads)
        master = "BUFx4_ASAP7_75t_R" if len(loads) >= 4 else "BUFx2_ASAP7_75t_R"
        edits.append(("net", branch))
        edits.append(("inst", buffer, master, x, y))
        edits.append(("connect", buffer, "A", net))
        edits.append(("connect", buffer, "Y", branch))
        for name, pin, _ in loads:
            edits.append(("connect", name, pin, branch))
    report.append(f"start nets buffered for the new cells: {isolated}")
    for inst, pin, net in unused_outputs:
        edits.append(("connect", inst, pin, net))
    for key in changed:
        inst, pin = key
        if inst == "@port":
            sys.exit(f"output port {pin} changed, which the patch does not handle")
        if inst in added_registers:
            continue
        kind, target = mapped[new_ends[key]]
        if kind == "tie":
            edits.append(("disconnect", final_registers[inst], pin))
            edits.append(("tie", final_registers[inst], pin, target))
        else:
            edits.append(("disconnect", final_registers[inst], pin))
            edits.append(("connect", final_registers[inst], pin, target))
    for name in removed_registers:
        edits.append(("remove", final_registers[name]))
    for old_net, new_net, unit in rewired:
        moved = [(inst, pin) for inst, pin in old.loads.get(old_net, []) if inst.startswith(unit)]
        for inst, pin in moved:
            if final.pins.get(inst, {}).get(pin) is None:
                sys.exit(f"load {inst} {pin} of {old_net} is not in the final database")
            edits.append(("disconnect", inst, pin))
            edits.append(("connect", inst, pin, mapped[through_buffers(new_net)][1]))
        report.append(f"loads of {old_net} in {unit} moved to {new_net}: {len(moved)}")
        report += [f"  {inst} {pin}" for inst, pin in moved]

    # Scan: each new register at the end of the nearest chain of its clock
    chain_end = {}
    for chain in range(8):
        gate = f"scan_out_gate_{chain}"
        net = final.pins[gate]["A"]
        chain_end[chain] = final.driver[net][0]
    for port in CHAINS_OF_CLOCK:
        members = [inst for inst in added_registers if clock_of[new_registers[inst]] == port]
        by_chain = {}
        for name in members:
            inst = new_registers[name]
            x, y = places[inst]
            chain = min(CHAINS_OF_CLOCK[port], key=lambda c: abs(final.places[chain_end[c]][0] - x) +
                        abs(final.places[chain_end[c]][1] - y))
            by_chain.setdefault(chain, []).append(inst)
        for chain, flops in sorted(by_chain.items()):
            order = []
            last = final.places[chain_end[chain]]
            while flops:
                flop = min(flops, key=lambda f: abs(places[f][0] - last[0]) + abs(places[f][1] - last[1]))
                flops.remove(flop)
                order.append(flop)
                last = places[flop]
            # A chain that ends on a synchroniser's first stage fails the crossing check,
            # so such a flop goes ahead of the last flop that is not one
            if ".stage1" in order[-1]:
                others = [flop for flop in order if ".stage1" not in flop]
                if not others:
                    sys.exit(f"chain {chain} would end on the synchroniser stage {order[-1]}")
                order.remove(others[-1])
                order.append(others[-1])
            edits.append(("scan", chain, *order))
            report.append(f"  chain {chain} ({port}) ends on {chain_end[chain]}, then {' '.join(order)}")

    with open(plan_path, "w") as out:
        for edit in plan + edits:
            out.write(" ".join("{" + str(field) + "}" for field in edit) + "\n")
    report.append(f"new nets: {len(new_nets) + isolated}, new instances: {len(created) + isolated}")
    with open(report_path, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report[:60]))


if __name__ == "__main__":
    main(*sys.argv[1:6])
