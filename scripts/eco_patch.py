#!/usr/bin/env python3
"""Functional ECO patch: the cells and connections that take a routed netlist to the function of a new one.

Registers, SRAMs and ports match by name; gates and nets do not. Both netlists are simulated on the same random
values of registers, SRAM outputs and inputs. An endpoint (register input, SRAM input, clock-gate enable, output
port) changes when its value differs or when its cone in the new netlist reaches a new register. Its new cone is
copied back to the first nets that equal a net of the routed netlist, and what the change leaves without loads is
swept. The edits are written as a Tcl file for the layout session.
"""
import argparse
import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 8192
MASK = (1 << WIDTH) - 1
TRUST = WIDTH // 64          # a signature with fewer ones or zeros is not trusted as a match
LEAF_ADDED = 3               # new registers on one clock leaf

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="netlist of the routed layout")
parser.add_argument("--start-def", required=True, help="DEF of the routed layout, for places")
parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
parser.add_argument("--lib", nargs="+", required=True)
parser.add_argument("--scan-map", required=True, help="plain and scan flop pairs, as in the flow settings")
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--prefix", default="eco_")
parser.add_argument("--tcl", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--netlist", help="patched netlist to write")
parser.add_argument("--prove", help="command that proves two netlists of cones equal, as the tool notes give it")
parser.add_argument("--work", help="folder for the proof")
parser.add_argument("--rounds", type=int, default=16)
args = parser.parse_args()


def fail(message):
    sys.exit(f"eco_patch: {message}")


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "logic"
        self.clock_pins = set()
        self.widths = {}


def expression(text, pins):
    text = text.strip().strip('"')
    if text in ("0", "1"):
        return "MASK" if text == "1" else "0"
    out = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    out = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']" if m.group(1) in pins else m.group(1), out)
    if "'" in out.replace("v['", "").replace("']", ""):
        fail(f"function not understood: {text}")
    return out.strip()


def group_body(text, start):
    """The text of a group whose opening brace ends just before start, up to its matching brace."""
    depth = 1
    index = start
    while depth:
        next_open = text.find("{", index)
        next_close = text.find("}", index)
        if next_close == -1:
            fail("unbalanced braces in a Liberty file")
        if next_open != -1 and next_open < next_close:
            depth += 1
            index = next_open + 1
        else:
            depth -= 1
            index = next_close + 1
    return text[start:index]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            body = group_body(text, match.end())
            cell = Cell(match.group(1))
            if re.search(r"^\s*ff\s*\(", body, re.M):
                cell.kind = "flop"
            elif re.search(r"^\s*latch\s*\(", body, re.M):
                cell.kind = "latch"
            elif "clock_gating_integrated_cell" in body:
                cell.kind = "gate"
            elif match.group(1).startswith("fakeram"):
                cell.kind = "macro"
            functions = {}
            for pin in re.finditer(r"^\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
                kind, name = pin.groups()
                pin_body = group_body(body, pin.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if kind == "bus":
                    bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", pin_body).group(1)
                    width = re.search(r"type\s*\(\s*" + bus_type + r"\s*\)\s*\{[^}]*bit_width\s*:\s*(\d+)", text)
                    cell.widths[name] = int(width.group(1))
                if direction.group(1) == "input":
                    cell.inputs.append(name)
                    if re.search(r"clock\s*:\s*true", pin_body):
                        cell.clock_pins.add(name)
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*(\"[^\"]*\")", pin_body)
                    functions[name] = function.group(1) if function else None
            for name, function in functions.items():
                if cell.kind == "logic":
                    if function is None:
                        fail(f"{cell.name}/{name} has no function")
                    cell.outputs[name] = compile(expression(function, cell.inputs), cell.name, "eval")
                else:
                    cell.outputs[name] = None
            if cell.kind == "gate":
                cell.clock_pins |= {pin for pin in cell.inputs if pin in ("CLK",)}
            if cell.kind in ("flop", "latch"):
                cell.clock_pins |= {pin for pin in cell.inputs if pin in ("CLK",)}
            cells.setdefault(cell.name, cell)
    return cells


CELLS = read_liberty(args.lib)


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{},;.=:])")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            # The database keeps the brackets of an escaped name escaped, and a bus bit plain.
            yield ("id", escaped.replace("[", "\\[").replace("]", "\\]"))
        elif name is not None:
            yield ("id", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        self.ports = {}                 # bit name -> direction
        self.ranges = {}                # bus name -> (msb, lsb)
        self.insts = {}                 # name -> master
        self.pins = {}                  # name -> {pin bit: net}
        self.assigns = []
        position = 0

        def take():
            nonlocal position
            position += 1
            return stream[position - 1]

        def peek():
            return stream[position]

        def bits_of(name):
            if name in self.ranges:
                msb, lsb = self.ranges[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            return [name]

        def expression_bits():
            kind, value = take()
            if kind == "sym" and value == "{":
                bits = []
                while True:
                    bits += expression_bits()
                    kind, value = take()
                    if value == "}":
                        return bits
            if kind == "const":
                size, digits = value.split("'")
                base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
                number = int(digits[1:].replace("_", ""), base)
                return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(size)))]
            if kind == "id":
                if peek() == ("sym", "["):
                    take()
                    msb = int(take()[1])
                    if peek() == ("sym", ":"):
                        take()
                        lsb = int(take()[1])
                        take()
                        step = -1 if msb >= lsb else 1
                        return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
                    take()
                    return [f"{value}[{msb}]"]
                return bits_of(value)
            fail(f"{path}: unexpected {value} in an expression")

        while position < len(stream):
            kind, value = take()
            if kind != "id":
                continue
            if value in ("module", "endmodule"):
                if value == "module":
                    while take() != ("sym", ";"):
                        pass
                continue
            if value in ("input", "output", "wire", "inout"):
                bus = None
                if peek() == ("sym", "["):
                    take()
                    msb = int(take()[1])
                    take()
                    lsb = int(take()[1])
                    take()
                    bus = (msb, lsb)
                while True:
                    kind, name = take()
                    if kind == "sym" and name == ";":
                        break
                    if kind != "id":
                        continue
                    if bus:
                        self.ranges[name] = bus
                    if value in ("input", "output", "inout"):
                        for bit in bits_of(name):
                            self.ports[bit] = value
                continue
            if value == "assign":
                left = expression_bits()
                take()
                right = expression_bits()
                take()
                self.assigns += list(zip(left, right))
                continue
            master = value
            kind, name = take()
            if peek() == ("sym", "#"):
                fail(f"{path}: parameters on {name}")
            take()  # (
            connections = {}
            while True:
                kind, symbol = take()
                if symbol == ")":
                    break
                if symbol == ",":
                    continue
                pin = take()[1].replace("\\[", "[").replace("\\]", "]")
                take()  # (
                if peek() == ("sym", ")"):
                    take()
                    continue
                bits = expression_bits()
                take()  # )
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            take()  # ;
            if master not in CELLS:
                if connections:
                    fail(f"{path}: no Liberty view of {master}")
                continue
            self.insts[name] = master
            self.pins[name] = connections

        # Nets joined by assignments are one net, named by the left side's port where there is one.
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in self.assigns:
            a, b = find(left), find(right)
            if a == b:
                continue
            if b in self.ports or b.startswith("1'b"):
                a, b = b, a
            parent[b] = a
        self.alias = {net: find(net) for net in parent}
        for name, connections in self.pins.items():
            for pin, net in connections.items():
                connections[pin] = self.alias.get(net, net)

        self.driver = {}
        self.loads = defaultdict(list)
        for name, connections in self.pins.items():
            cell = CELLS[self.insts[name]]
            for pin, net in connections.items():
                base = pin.split("[")[0]
                if base in cell.outputs or pin in cell.outputs:
                    if net in self.driver:
                        fail(f"{path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            port = self.alias.get(port, port)
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads[port].append(("", port))

    def kind(self, name):
        return CELLS[self.insts[name]].kind


print("eco_patch: reading netlists", flush=True)
start = Netlist(args.start)
new = Netlist(args.new)

SEQUENTIAL = ("flop", "latch")
start_flops = {name for name in start.insts if start.kind(name) in SEQUENTIAL}
new_flops = {name for name in new.insts if new.kind(name) in SEQUENTIAL}
added_flops = sorted(new_flops - start_flops)
gone_flops = sorted(name for name in start_flops - new_flops if start.kind(name) == "flop")
if gone_flops:
    fail(f"{len(gone_flops)} registers of the layout are not in the new netlist, first {gone_flops[0]}")
for name in new.insts:
    if new.kind(name) in ("macro", "gate") and name not in start.insts:
        fail(f"new {new.kind(name)} {name}: the ECO does not add SRAMs or clock gates")


# SIMULATION
# Registers, latches, SRAM outputs and inputs get the same random words in both netlists; the design is held in
# function mode.
HOLD = {"scan_en": 0, "scan_mode": 0}
SCOPE = {"MASK": MASK}


# Patterns that the proof found, each a witness of a difference that random values missed.
DIRECTED = []


def source_value(key):
    value = random.Random(f"{args.seed}:{key}").getrandbits(WIDTH)
    for index, pattern in enumerate(DIRECTED):
        bit = pattern[key] if key in pattern else random.Random(f"{args.seed}:{key}:{index}").getrandbits(1)
        value |= bit << (WIDTH + index)
    return value


class Simulation:
    def __init__(self, netlist, added):
        self.netlist = netlist
        self.added = added
        self.values = {}
        self.tainted = {}       # the cone reaches a register that the layout lacks

    def value(self, net):
        netlist = self.netlist
        values = self.values
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            taint = False
            if top.startswith("1'b"):
                result = MASK if top.endswith("1") else 0
            elif top not in netlist.driver:
                result = 0
            else:
                inst, pin = netlist.driver[top]
                if inst == "":
                    result = 0 if pin in HOLD else source_value("port:" + pin)
                else:
                    cell = CELLS[netlist.insts[inst]]
                    if cell.kind in SEQUENTIAL:
                        stored = source_value("register:" + inst)
                        result = (~stored & MASK) if pin.startswith("QN") else stored
                        taint = inst in self.added
                    elif cell.kind != "logic":
                        result = source_value(f"{cell.kind}:{inst}:{pin}")
                    else:
                        inputs = [netlist.pins[inst].get(name) for name in cell.inputs]
                        missing = [n for n in inputs if n is not None and n not in values]
                        if missing:
                            stack.extend(missing)
                            continue
                        v = {name: (values[n] if n is not None else 0) for name, n in zip(cell.inputs, inputs)}
                        result = eval(cell.outputs[pin], SCOPE, {"v": v}) & MASK
                        taint = any(self.tainted[n] for n in inputs if n is not None)
            values[top] = result
            self.tainted[top] = taint
            stack.pop()
        return values[net]


def attempt():
    """Classify the endpoints and work out the patch with the random and directed patterns as they stand."""
    global BUFFERS, CLOCK_BUFFERS, FANOUT_LIMIT, SCAN_PASS, _, best, buffered, candidates, cell, cell_nets
    global chain, chains, changed, clock_net, clock_of, clock_pin, connections, count, differs, distance
    global driver, driver_pin, enable_of, endpoints, first_pin, flop, flop_output, fresh, full_cone
    global full_cone_logic, gate_chain, handle, index, input_net, insertions, inside, inst, kind, lengths
    global line, load_count, loads, map_net, mapped, match, member, members, name, nearest, net, net_cells
    global new_cells, new_enable, new_nets, new_points, new_root, new_sim, next_state, old, order, other, out
    global outputs, p, pending, pin, place, point, points, rank, reconnected, removed, repicked, room
    global scan_flops, scan_map, scan_twin, score, seen, siblings, signature, stack, start_by_signature
    global start_enable, start_group, start_neighbours, start_net, start_points, start_root, start_sim, taken
    global tap, tap_inst, tap_net, tap_pin, targets, through_buffers, total, trusted, units, unplaced, wanted
    global work
    print("eco_patch: simulating", flush=True)
    start_sim = Simulation(start, set())
    new_sim = Simulation(new, set(added_flops))


    def trusted(signature):
        ones = bin(signature).count("1")
        return TRUST <= ones <= WIDTH - TRUST


    # ENDPOINTS
    # Register and latch inputs but the clock, SRAM inputs but the clock, clock-gate enables and outputs; scan pins are
    # compared in function mode only, where they are held.
    def endpoints(netlist):
        points = {}
        for name, master in netlist.insts.items():
            cell = CELLS[master]
            if cell.kind == "logic":
                continue
            for pin, net in netlist.pins[name].items():
                base = pin.split("[")[0]
                if base in cell.outputs or base in cell.clock_pins or base in ("SE", "SI"):
                    continue
                if cell.kind == "macro" and base == "clk":
                    continue
                points[(name, pin)] = net
        for port, direction in netlist.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                points[("", port)] = netlist.alias.get(port, port)
        return points


    # CLOCK GATING
    # Synthesis picks its own enables, so a register's D and its gates' enables may differ between the netlists while
    # the register loads the same values. Registers are compared by their effective next state,
    # enable ? D : Q, with the enable the AND of the gates on the register's clock path.
    CLOCK_BUFFERS = re.compile(r"^(BUF|CKINV|INV|HB)")


    def gate_chain(netlist, flop):
        chain = []
        pin = sorted(CELLS[netlist.insts[flop]].clock_pins)[0]
        net = netlist.pins[flop][pin]
        while True:
            inst, out = netlist.driver.get(net, ("", ""))
            if not inst:
                return chain, net
            master = netlist.insts[inst]
            if CELLS[master].kind == "gate":
                chain.append(inst)
                net = netlist.pins[inst]["CLK"]
            elif CLOCK_BUFFERS.match(master):
                net = netlist.pins[inst]["A"]
            else:
                fail(f"{flop}: clock passes {inst} ({master})")


    def enable_of(netlist, sim, flop):
        chain, root = gate_chain(netlist, flop)
        value = MASK
        for gate in chain:
            value &= sim.value(netlist.pins[gate]["ENA"])
            if "SE" in netlist.pins[gate]:
                value |= sim.value(netlist.pins[gate]["SE"])
        return value & MASK, root


    def next_state(netlist, sim, flop, enable):
        data = sim.value(netlist.pins[flop]["D"])
        stored = source_value("register:" + flop)
        return ((enable & data) | (~enable & stored)) & MASK


    new_points = {point: net for point, net in endpoints(new).items() if CELLS.get(new.insts.get(point[0], ""), Cell("")).kind != "gate"}
    start_points = endpoints(start)
    changed = []
    start_enable = {}
    new_enable = {}
    for point, net in sorted(new_points.items()):
        inst, pin = point
        if point not in start_points:
            if inst not in added_flops:
                fail(f"endpoint {point} has no counterpart in the layout")
            changed.append(point)
            continue
        if inst and new.kind(inst) == "flop" and pin == "D":
            new_enable[inst], new_root = enable_of(new, new_sim, inst)
            start_enable[inst], start_root = enable_of(start, start_sim, inst)
            if new_root != start_root:
                fail(f"{inst}: clock {new_root} in the new netlist, {start_root} in the layout")
            differs = next_state(new, new_sim, inst, new_enable[inst]) != next_state(start, start_sim, inst, start_enable[inst])
        else:
            differs = new_sim.value(net) != start_sim.value(start_points[point])
        if differs or new_sim.tainted[net]:
            changed.append(point)
    for point in changed:
        inst, pin = point
        if inst in start.insts and start.kind(inst) == "flop" and pin == "D" and new_enable[inst] != start_enable[inst]:
            fail(f"{inst}: changed, and its gates' enables differ between the netlists")
    print(f"eco_patch: {len(new_points)} endpoints, {len(changed)} changed", flush=True)

    # A start net for each trusted signature of logic, registers, SRAMs and inputs. The first net of a buffer chain is
    # taken, so that the patch taps the logic and not a hold or repair buffer.
    BUFFERS = re.compile(r"^(BUF|HB)")
    start_by_signature = {}
    start_group = defaultdict(list)
    for net, (inst, pin) in start.driver.items():
        if inst and CELLS[start.insts[inst]].kind == "gate":
            continue
        signature = start_sim.value(net)
        if not trusted(signature):
            continue
        start_group[signature].append(net)
        buffered = inst != "" and BUFFERS.match(start.insts[inst])
        if signature not in start_by_signature or (not buffered and start_by_signature[signature][1]):
            start_by_signature[signature] = (net, buffered)

    # PATCH
    # New nets and cells take the prefix; new registers keep their names and get their scan twins.
    scan_map = dict(zip(args.scan_map.split()[0::2], args.scan_map.split()[1::2]))


    def scan_twin(master):
        for plain, scan in scan_map.items():
            if master.startswith(plain + "_"):
                return master.replace(plain, scan, 1)
        fail(f"no scan twin for {master}")


    mapped = {}               # new net -> start net or new net
    new_cells = {}            # name -> master
    new_nets = set()
    connections = []          # (inst, pin, net)
    reconnected = []          # (inst, pin, old net, new net) on start cells
    count = 0


    def fresh(kind):
        global count
        count += 1
        return f"{args.prefix}{kind}_{count}"


    def map_net(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in mapped:
                stack.pop()
                continue
            if top.startswith("1'b"):
                tie = fresh("tie")
                new_cells[tie] = "TIEHIx1_ASAP7_75t_L" if top.endswith("1") else "TIELOx1_ASAP7_75t_L"
                out = fresh("net")
                new_nets.add(out)
                connections.append((tie, "H" if top.endswith("1") else "L", out))
                mapped[top] = out
                stack.pop()
                continue
            inst, pin = new.driver.get(top, (None, None))
            if inst is None:
                fail(f"new net {top} has no driver")
            if inst == "":
                mapped[top] = start.alias.get(pin, pin)
                stack.pop()
                continue
            kind = new.kind(inst)
            if kind in SEQUENTIAL or kind in ("macro", "gate"):
                start_net = start.pins[inst].get(pin) if inst in start.insts else None
                if start_net is None:
                    fail(f"{inst}/{pin} has no net in the layout")
                mapped[top] = start_net
                stack.pop()
                continue
            signature = new_sim.value(top)
            if not new_sim.tainted[top] and signature in start_by_signature:
                mapped[top] = start_by_signature[signature][0]
                stack.pop()
                continue
            cell = CELLS[new.insts[inst]]
            inputs = [new.pins[inst].get(name) for name in cell.inputs]
            missing = [n for n in inputs if n is not None and n not in mapped]
            if missing:
                stack.extend(missing)
                continue
            name = fresh("cell")
            new_cells[name] = new.insts[inst]
            out = fresh("net")
            new_nets.add(out)
            mapped[top] = out
            connections.append((name, pin, out))
            for input_pin, input_net in zip(cell.inputs, inputs):
                if input_net is not None:
                    connections.append((name, input_pin, mapped[input_net]))
            stack.pop()


    # New registers first, so that cones reaching them find their outputs.
    flop_output = {}
    for flop in added_flops:
        new_cells[flop] = scan_twin(new.insts[flop])
        cell = CELLS[new.insts[flop]]
        for pin, net in new.pins[flop].items():
            if pin in cell.outputs:
                out = fresh("net")
                new_nets.add(out)
                connections.append((flop, pin, out))
                mapped[net] = out
                flop_output[flop] = out

    for point in changed:
        inst, pin = point
        net = new_points[point]
        map_net(net)
        if inst in added_flops:
            connections.append((inst, pin, mapped[net]))
            continue
        if inst == "":
            start_net = start.alias.get(pin, pin)
            if start_net != mapped[net]:
                fail(f"output {pin} changed: the ECO does not redrive ports")
            continue
        if inst not in start.insts:
            continue
        old = start.pins[inst].get(pin)
        if old != mapped[net]:
            reconnected.append((inst, pin, old, mapped[net]))

    # Cone size in the new netlist: the cells of the changed endpoints' full cones, back to registers and SRAMs.
    full_cone = set()
    stack = [new_points[point] for point in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        inst, pin = new.driver.get(net, (None, None))
        if not inst:
            continue
        full_cone.add(inst)
        if new.kind(inst) != "logic":
            continue
        stack += [new.pins[inst][name] for name in CELLS[new.insts[inst]].inputs if name in new.pins[inst]]
    full_cone_logic = sum(1 for inst in full_cone if new.kind(inst) == "logic")


    # PLACES
    removed = set()
    units = 1000.0
    place = {}
    with open(args.start_def) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if inside and line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("-"):
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1)
                    place[name] = (int(match.group(3)) / units, int(match.group(4)) / units)


    def start_neighbours(net):
        found = []
        inst, _ = start.driver.get(net, ("", ""))
        if inst and inst in place:
            found.append(place[inst])
        for load, _ in start.loads.get(net, []):
            if load in place and load not in removed:
                found.append(place[load])
        return found


    # Each new cell starts at the mean place of the start cells on its nets; cells that see only new cells take
    # theirs in a few rounds.
    cell_nets = defaultdict(list)
    for inst, pin, net in connections:
        cell_nets[inst].append(net)
    net_cells = defaultdict(list)
    for inst, pin, net in connections:
        net_cells[net].append(inst)


    def spread(wanted, fixed):
        for _ in range(100):
            for inst in new_cells:
                if inst in fixed:
                    continue
                points = []
                for net in cell_nets[inst]:
                    if net not in new_nets:
                        points += start_neighbours(net)
                    for other in net_cells[net]:
                        if other != inst and other in wanted:
                            points.append(wanted[other])
                if points:
                    wanted[inst] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


    wanted = {}
    spread(wanted, set())
    unplaced = [inst for inst in new_cells if inst not in wanted]
    if unplaced:
        fail(f"no place for {unplaced[0]}")


    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])


    # CLOCK LEAVES OF NEW REGISTERS
    # A new register hangs on the leaf that clocks the nearest start register of its own clock in the new netlist,
    # and is placed beside that register, so that the leaf gains a pin and no long wire: placed beside its logic, a
    # register 60 um from its leaf had added 12 fF to the leaf and 13 ps to the launch of its other registers. The
    # other new cells then take their places again around the registers.
    clock_of = {}
    leaf_load = defaultdict(int)
    for flop in added_flops:
        cell = CELLS[new.insts[flop]]
        clock_pin = sorted(cell.clock_pins)[0]
        clock_net = new.pins[flop][clock_pin]
        # Registers only: a clock gate's own input sits above the register leaves and is clocked earlier.
        siblings = [inst for inst, pin in new.loads[clock_net]
                    if inst in start.insts and pin == clock_pin and new.kind(inst) == "flop"]
        siblings = [inst for inst in siblings
                    if enable_of(new, new_sim, inst)[0] == enable_of(start, start_sim, inst)[0]]
        if not siblings:
            fail(f"{flop}: no start register shares its clock {clock_net} with the same enable")
        # A leaf takes a few new sinks at most, so that its slew and arrival stay near the tree's own.
        siblings = sorted(siblings, key=lambda inst: distance(place[inst], wanted[flop]))
        roomy = [inst for inst in siblings if leaf_load[start.pins[inst][clock_pin]] < LEAF_ADDED]
        nearest = (roomy or siblings)[0]
        leaf_load[start.pins[nearest][clock_pin]] += 1
        clock_of[flop] = (clock_pin, start.pins[nearest][clock_pin], nearest)
    for flop, (_, _, sibling) in clock_of.items():
        wanted[flop] = place[sibling]
    spread(wanted, set(clock_of))

    # A reused signal is taken from the copy of it (the net itself or a buffered copy) whose driver lies nearest to
    # the new cell, so that the patch does not load the root of a buffer tree across the die. Copies that already
    # drive many loads are passed over.
    FANOUT_LIMIT = 12
    repicked = 0
    for index, (inst, pin, net) in enumerate(connections):
        if net in new_nets or inst not in wanted:
            continue
        signature = start_sim.value(net)
        candidates = []
        for other in start_group.get(signature, []):
            driver, _ = start.driver[other]
            if not driver or driver not in place:
                continue
            if len(start.loads[other]) >= FANOUT_LIMIT and other != net:
                continue
            candidates.append((distance(place[driver], wanted[inst]), other))
        if candidates:
            best = min(candidates)[1]
            if best != net:
                connections[index] = (inst, pin, best)
                repicked += 1
    print(f"eco_patch: {repicked} reused inputs taken from a nearer copy", flush=True)


    # CLOCK AND SCAN ENABLE OF NEW REGISTERS
    for flop, (clock_pin, leaf, _) in sorted(clock_of.items()):
        connections.append((flop, clock_pin, leaf))
    scan_flops = [name for name in start_flops if "SE" in start.pins[name] and name in place]
    for flop in added_flops:
        nearest = min(scan_flops, key=lambda inst: distance(place[inst], wanted[flop]))
        connections.append((flop, "SE", start.pins[nearest]["SE"]))

    # SCAN CHAINS
    # Each chain of the layout is traced from scan_out back to scan_in through buffers. New registers go into the
    # shortest chains, so that lengths still differ by one at most, each after the chain's nearest register of the
    # same clock root.
    SCAN_PASS = re.compile(r"^(BUF|HB|INV)")


    def through_buffers(net):
        while True:
            inst, pin = start.driver.get(net, ("", ""))
            if inst and SCAN_PASS.match(start.insts[inst]):
                net = start.pins[inst]["A"]
                continue
            return net, inst, pin


    def first_pin(path_end_inst, path_end_pin):
        """The first pin of the scan path's own part: buffers back from this pin that drive nothing else."""
        pin_inst, pin_name = path_end_inst, path_end_pin
        net = start.pins[pin_inst][pin_name] if pin_inst else start.alias.get(pin_name, pin_name)
        while True:
            inst, pin = start.driver.get(net, ("", ""))
            if inst and SCAN_PASS.match(start.insts[inst]) and len(start.loads[net]) == 1:
                pin_inst, pin_name = inst, "A"
                net = start.pins[inst]["A"]
                continue
            return pin_inst, pin_name, net


    chains = []
    for chain in range(args.chains):
        members = []
        inst, pin, net = first_pin("", f"scan_out[{chain}]")
        while True:
            _, driver, driver_pin = through_buffers(net)
            if not driver:
                break
            kind = start.kind(driver)
            tap = (inst, pin, net)
            members.append((driver, tap))
            if kind == "flop":
                inst, pin, net = first_pin(driver, "SI")
            elif kind == "latch":
                inst, pin, net = first_pin(driver, "D")
            else:
                fail(f"chain {chain} passes {driver} ({start.insts[driver]})")
        if start.driver.get(net, ("", ""))[0] != "" or not net.startswith("scan_in"):
            fail(f"chain {chain} does not start at scan_in ({net})")
        members.reverse()
        chains.append(members)
    lengths = [sum(1 for member, _ in members if start.kind(member) == "flop") for members in chains]
    total = sum(lengths) + len(added_flops)
    targets = [total // args.chains + (1 if index < total % args.chains else 0) for index in range(args.chains)]
    # The chains that are shortest now take the extra places.
    order = sorted(range(args.chains), key=lambda index: (lengths[index], index))
    targets = sorted(targets, reverse=True)
    room = {chain: targets[rank] - lengths[chain] for rank, chain in enumerate(order)}
    if min(room.values()) < 0:
        fail("the chains cannot take the new registers in balance")


    insertions = []
    taken = set()
    pending = sorted(added_flops, key=lambda flop: flop)
    for flop in pending:
        best = None
        for chain, members in enumerate(chains):
            if room[chain] <= 0:
                continue
            for index, (member, tap) in enumerate(members):
                if start.kind(member) != "flop" or member in taken or member.startswith("u_cfg"):
                    continue
                score = distance(place[member], wanted[flop])
                if best is None or score < best[0]:
                    best = (score, chain, index, member, tap)
        if best is None:
            fail(f"no chain place for {flop}")
        _, chain, index, member, tap = best
        room[chain] -= 1
        taken.add(member)
        insertions.append((flop, chain, member, tap))
        # The new register cuts the chain at the first pin of the path's own part, so shared buffers and their
        # inversions stay where they are.
        tap_inst, tap_pin, tap_net = tap
        if tap_inst == "":
            fail(f"{member} drives scan_out directly")
        connections.append((flop, "SI", tap_net))
        reconnected.append((tap_inst, tap_pin, tap_net, flop_output[flop]))

    # SWEEP
    # Once every connection stands, start cells whose outputs lost every load go, and then their drivers if nothing
    # else reads those.
    load_count = defaultdict(int)
    for net, loads in start.loads.items():
        load_count[net] = len(loads)
    for inst, pin, old, net in reconnected:
        load_count[old] -= 1
        load_count[net] += 1
    for inst, pin, net in connections:
        if pin not in CELLS[new_cells[inst]].outputs:
            load_count[net] += 1
    removed = set()
    work = [old for _, _, old, _ in reconnected]
    while work:
        net = work.pop()
        if load_count[net] > 0 or net in start.ports:
            continue
        inst, pin = start.driver.get(net, ("", ""))
        if not inst or inst in removed or start.kind(inst) != "logic":
            continue
        cell = CELLS[start.insts[inst]]
        outputs = [start.pins[inst].get(name) for name in cell.outputs]
        if any(out is not None and (load_count[out] > 0 or out in start.ports) for out in outputs):
            continue
        removed.add(inst)
        for name in cell.inputs:
            input_net = start.pins[inst].get(name)
            if input_net is not None:
                load_count[input_net] -= 1
                work.append(input_net)


# PATCHED NETLIST
# The routed netlist with the patch applied, for the proof against the new synthesis.
def write_patched(path):
    moved = {(inst, pin): net for inst, pin, old, net in reconnected}
    cells = {}
    for name, master in start.insts.items():
        if name in removed:
            continue
        pins = dict(start.pins[name])
        for pin in pins:
            if (name, pin) in moved:
                pins[pin] = moved[(name, pin)]
        cells[name] = (master, pins)
    for name, master in new_cells.items():
        cells[name] = (master, {})
    for inst, pin, net in connections:
        cells[inst][1][pin] = net

    def verilog_name(name):
        plain = name.replace("\\", "")
        return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", plain) and "\\" not in name \
            and plain == name else "\\" + plain + " "

    def net_name(net):
        if net.startswith("1'b"):
            return net
        return verilog_name(net)

    buses = {}
    for port in start.ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if match and match.group(1) in start.ranges:
            buses.setdefault(match.group(1), start.ranges[match.group(1)])
    scalars = [port for port in start.ports if not re.fullmatch(r"\w+\[\d+\]", port) or
               port.split("[")[0] not in start.ranges]
    with open(path, "w") as out:
        names = sorted(set(list(buses) + scalars))
        out.write("module chest (" + ", ".join(names) + ");\n")
        for name in names:
            if name in buses:
                msb, lsb = buses[name]
                direction = start.ports[f"{name}[{lsb}]"]
                out.write(f"  {direction} [{msb}:{lsb}] {name};\n")
            else:
                out.write(f"  {start.ports[name]} {name};\n")
        nets = set()
        for master, pins in cells.values():
            nets.update(net for net in pins.values() if not net.startswith("1'b"))
        for net in sorted(nets):
            if net in start.ports or net.split("[")[0] in buses:
                continue
            out.write(f"  wire {verilog_name(net)};\n")
        for name, (master, pins) in cells.items():
            cell = CELLS[master]
            grouped = {}
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in cell.widths:
                    grouped.setdefault(base, {})[int(pin.split("[")[1][:-1])] = net
                else:
                    grouped[pin] = net
            parts = []
            for pin, net in grouped.items():
                if isinstance(net, dict):
                    width = cell.widths[pin]
                    bits = [net_name(net[index]) if index in net else "1'b0" for index in reversed(range(width))]
                    parts.append(f".{pin}({{ {', '.join(bits)} }})")
                else:
                    parts.append(f".{pin}({net_name(net)})")
            out.write(f"  {master} {verilog_name(name)} ({', '.join(parts)});\n")
        out.write("endmodule\n")


# PROOF OF THE PATCH
# Random values can miss a difference that only a rare input shows (a full decode, a long carry), so a reused
# net or a kept endpoint may be wrong. The changed endpoints' cones, cut at registers, SRAMs and inputs, are
# proved equal between the new synthesis and the patched netlist, with the enables of their clock gates. A
# witness of a difference joins the patterns and the patch is worked out again.
class View:
    def __init__(self, cells):
        self.insts = {name: master for name, (master, pins) in cells.items()}
        self.pins = {name: pins for name, (master, pins) in cells.items()}
        self.driver = {}
        for name, (master, pins) in cells.items():
            cell = CELLS[master]
            for pin, net in pins.items():
                if pin.split("[")[0] in cell.outputs:
                    self.driver[net] = (name, pin)
        for port, direction in start.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)


def patched_cells():
    moved = {(inst, pin): net for inst, pin, old, net in reconnected}
    cells = {}
    for name, master in start.insts.items():
        if name not in removed:
            cells[name] = (master, {pin: moved.get((name, pin), net) for pin, net in start.pins[name].items()})
    for name, master in new_cells.items():
        cells[name] = (master, {})
    for inst, pin, net in connections:
        cells[inst][1][pin] = net
    return cells


def write_cones(path, view, outputs, sources):
    """outputs: name -> list of nets whose AND the output is."""
    names = {}
    gates = []
    seen = set()
    stack = [net for nets in outputs.values() for net in nets]

    def local(net):
        if net.startswith("1'b"):
            return net
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    while stack:
        net = stack.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        inst, pin = view.driver.get(net, (None, None))
        if inst is None:
            continue
        if inst == "" or CELLS[view.insts[inst]].kind != "logic":
            kind = "port" if inst == "" else CELLS[view.insts[inst]].kind
            sources.setdefault((kind, inst, pin), f"s{len(sources)}")
            continue
        if inst in gates:
            continue
        gates.append(inst)
        cell = CELLS[view.insts[inst]]
        stack += [view.pins[inst][name] for name in cell.inputs if name in view.pins[inst]]
    lines = []
    for inst in gates:
        pins = view.pins[inst]
        cell = CELLS[view.insts[inst]]
        wanted_pins = [name for name in cell.inputs if name in pins] + [name for name in cell.outputs if name in pins]
        parts = ", ".join(f".{name}({local(pins[name])})" for name in wanted_pins)
        lines.append(f"  {view.insts[inst]} g{len(lines)} ({parts});")
    for net in seen:
        inst, pin = view.driver.get(net, (None, None))
        if inst is None:
            lines.append(f"  assign {local(net)} = 1'b0;")
        elif inst == "" or CELLS[view.insts[inst]].kind != "logic":
            kind = "port" if inst == "" else CELLS[view.insts[inst]].kind
            lines.append(f"  assign {local(net)} = {sources[(kind, inst, pin)]};")
    for name, nets in outputs.items():
        lines.append(f"  assign {name} = " + " & ".join(local(net) for net in nets) + ";")
    return [f"  wire {name};" for name in names.values()] + lines, names


def prove_patch(round_number):
    """Returns None when the cones are proved equal, else a witness as {source key: value}."""
    cells = patched_cells()
    patched = View(cells)
    golden_outputs = {}
    candidate_outputs = {}
    for index, (inst, pin) in enumerate(changed):
        if inst == "":
            continue
        golden_outputs[f"d{index}"] = [new_points[(inst, pin)]]
        candidate_outputs[f"d{index}"] = [cells[inst][1][pin]]
        if new.kind(inst) == "flop":
            golden_chain, _ = gate_chain(new, inst)
            candidate_chain, _ = gate_chain(patched, inst)
            golden_outputs[f"e{index}"] = [new.pins[gate]["ENA"] for gate in golden_chain] or ["1'b1"]
            candidate_outputs[f"e{index}"] = [cells[gate][1]["ENA"] for gate in candidate_chain] or ["1'b1"]
    sources = {}
    golden_lines, _ = write_cones(None, new, golden_outputs, sources)
    candidate_lines, _ = write_cones(None, patched, candidate_outputs, sources)
    work = f"{args.work}/round{round_number}"
    os.makedirs(work, exist_ok=True)
    ports = sorted(sources.values()) + sorted(golden_outputs)
    for label, lines in (("golden", golden_lines), ("candidate", candidate_lines)):
        with open(f"{work}/{label}.v", "w") as out:
            out.write(f"module cones ({', '.join(ports)});\n")
            for name in sorted(sources.values()):
                out.write(f"  input {name};\n")
            for name in sorted(golden_outputs):
                out.write(f"  output {name};\n")
            out.write("\n".join(lines) + "\nendmodule\n")
    command = args.prove.split() + ["--golden", f"{work}/golden.v", "--candidate", f"{work}/candidate.v",
                                    "--work", f"{work}/prove", "--top", "cones"]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode == 0 and lines and lines[0] == "EQUIVALENT":
        print(f"eco_patch: round {round_number}: {len(golden_outputs)} cone outputs proved equal", flush=True)
        return None
    if not lines or not lines[0].startswith("DIFFERENT"):
        fail(f"proof of round {round_number} did not run: {' '.join(lines)[:300]} {result.stderr[-300:]}")
    by_name = {name: key for key, name in sources.items()}
    witness = {}
    for line in lines[1:]:
        name, value = line.split()
        if name not in by_name:
            continue
        kind, inst, pin = by_name[name]
        value = int(value)
        if kind == "port":
            witness["port:" + pin] = value
        elif kind in SEQUENTIAL:
            witness["register:" + inst] = 1 - value if pin.startswith("QN") else value
        else:
            witness[f"{kind}:{inst}:{pin}"] = value
    print(f"eco_patch: round {round_number}: {lines[0]}, witness of {len(witness)} values", flush=True)
    return witness


attempt()
if args.prove:
    for round_number in range(args.rounds):
        witness = prove_patch(round_number)
        if witness is None:
            break
        DIRECTED.append(witness)
        MASK = (1 << (WIDTH + len(DIRECTED))) - 1
        SCOPE["MASK"] = MASK
        attempt()
    else:
        fail(f"the patch was not proved in {args.rounds} rounds")

if args.netlist:
    write_patched(args.netlist)

# OUTPUT
def tcl_name(name):
    return "{" + name + "}"


with open(args.tcl, "w") as out:
    for name, master in sorted(new_cells.items()):
        x, y = wanted[name]
        out.write(f"eco_cell {tcl_name(name)} {master} {x:.3f} {y:.3f}\n")
    for net in sorted(new_nets):
        out.write(f"eco_net {tcl_name(net)}\n")
    for inst, pin, old, net in reconnected:
        out.write(f"eco_reconnect {tcl_name(inst)} {tcl_name(pin)} {tcl_name(net)}\n")
    for inst, pin, net in connections:
        out.write(f"eco_connect {tcl_name(inst)} {tcl_name(pin)} {tcl_name(net)}\n")
    for inst in sorted(removed):
        out.write(f"eco_remove {tcl_name(inst)}\n")

added_logic = sum(1 for name, master in new_cells.items() if CELLS[master].kind == "logic")
with open(args.report, "w") as out:
    out.write(f"endpoints {len(new_points)}\n")
    out.write(f"changed_endpoints {len(changed)}\n")
    for point in changed:
        out.write(f"changed {point[0] or 'port'} {point[1]}\n")
    out.write(f"cone_cells_synthesized {full_cone_logic}\n")
    out.write(f"cone_registers_added {len(added_flops)}\n")
    out.write(f"patch_cells {len(new_cells)}\n")
    out.write(f"patch_logic_cells {added_logic}\n")
    out.write(f"patch_registers {len(added_flops)}\n")
    out.write(f"reconnected_pins {len(reconnected)}\n")
    out.write(f"removed_cells {len(removed)}\n")
    for inst in sorted(removed):
        out.write(f"removed {inst} {start.insts[inst]}\n")
    for flop, (pin, net, sibling) in sorted(clock_of.items()):
        out.write(f"clock {flop} {net} beside {sibling}\n")
    for flop, chain, member, tap in insertions:
        out.write(f"scan {flop} chain {chain} after {member}\n")
    out.write("chain_lengths " + " ".join(str(lengths[chain] + sum(1 for _, c, _, _ in insertions if c == chain))
                                          for chain in range(args.chains)) + "\n")
print(f"eco_patch: {len(changed)} changed endpoints, full cones {full_cone_logic} cells; patch {len(new_cells)} cells "
      f"({added_logic} logic, {len(added_flops)} registers), {len(reconnected)} pins moved, {len(removed)} cells swept")
