# ECO patch from the resynthesized netlist
import argparse
import fnmatch
import hashlib
import math
import random
import re
import subprocess
import sys

import odb

PREFIX = "sky130_fd_sc_hd__"
PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap|diode)")
SEGMENTS = [("uniform", 1), ("uniform", 1), ("low", 2), ("low", 3), ("low", 5), ("high", 2), ("high", 3),
            ("high", 5), ("small", 1), ("small", 2), ("small", 3), ("small", 4), ("small", 5), ("small", 6)]
TIE = re.compile(r"__conb")
DELAY = re.compile(r"__(dlygate|dlymetal|clkdlybuf)")


def say(text):
    print(f"eco patch: {text}", flush=True)


def stop(text):
    say(f"FAIL {text}")
    sys.exit(1)


# Liberty functions

def group_end(text, index):
    """The index just past the brace that closes a group opened before index."""
    depth = 1
    while depth:
        brace = text.find("}", index)
        opening = text.find("{", index, brace)
        if opening >= 0:
            depth += 1
            index = opening + 1
        else:
            depth -= 1
            index = brace + 1
    return index


def groups(text, keyword):
    """Yield (name, body) of each group named keyword in text."""
    for match in re.finditer(r'\b%s\s*\(\s*"?([\w$]*)"?\s*\)\s*{' % keyword, text):
        yield match.group(1), text[match.end():group_end(text, match.end()) - 1]


def strip_groups(body, keyword):
    """Remove each group named keyword (such as test_cell) from a body."""
    while True:
        match = re.search(r"\b%s\s*\([^)]*\)\s*{" % keyword, body)
        if not match:
            return body
        body = body[:match.start()] + body[group_end(body, match.end()):]


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\)\s*\(", ") & (", expression)
    expression = re.sub(r"(\w)\s+(?=[\w(~])", r"\1 & ", expression)
    return compile(expression.strip(), function, "eval")


def smt_expression(function, names):
    """The SMT-LIB form of a Liberty function, with its pins named by names."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!&|^*+()']", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            inner = either()
            take()
            value = inner
        elif token in ("0", "1"):
            value = "true" if token == "1" else "false"
        else:
            value = names[token]
        while peek() == "'":
            take()
            value = f"(not {value})"
        return value

    def both():
        terms = [primary()]
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        value = terms[0]
        for term in terms[1:]:
            value = f"(xor {value} {term})"
        return value

    def either():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return either()


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.outputs = {}
        self.texts = {}
        self.inputs = []
        self.next_state = None
        self.clock_gate = "clock_gating_integrated_cell" in body
        self.state = None
        flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*{([^}]*)}", body)
        if flop:
            self.state = (flop.group(1), flop.group(2))
            next_state = re.search(r'next_state\s*:\s*"([^"]*)"', flop.group(3))
            self.next_state = python_expression(next_state.group(1))
        latch = re.search(r"\blatch\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body)
        if latch:
            self.state = (latch.group(1), latch.group(2))
        for pin, pin_body in groups(strip_groups(body, "test_cell"), "pin"):
            own = strip_groups(strip_groups(strip_groups(pin_body, "timing"), "internal_power"), "receiver_capacitance")
            direction = re.search(r"direction\s*:\s*\"?(\w+)", own)
            if not direction:
                continue
            if direction.group(1) == "output":
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', own)
                self.outputs[pin] = python_expression(function.group(1)) if function else None
                self.texts[pin] = function.group(1) if function else None
            elif direction.group(1) == "input":
                self.inputs.append(pin)


def read_liberty(path):
    cells = {}
    with open(path) as handle:
        text = handle.read()
    for name, body in groups(text, "cell"):
        cells[name] = Cell(name, strip_groups(body, "test_cell"))
    return cells


# Netlists from databases

def register_key(name, output=None):
    """A register's name without the cell type that synthesis appends, or
    the name of its output net where synthesis left the instance unnamed."""
    if output is not None and re.search(r"(^|/)_\d+_$", name):
        return output
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Netlist:
    def __init__(self, block, cells, label):
        self.block = block
        self.label = label
        self.units = block.getDbUnitsPerMicron()
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.ports_in = {}
        self.ports_out = {}
        self.registers = {}
        for inst in block.getInsts():
            master = inst.getMaster()
            name = inst.getName()
            if master.isBlock() or master.getType() == "BLOCK":
                kind = "macro"
            elif PHYSICAL.search(master.getName()):
                kind = "physical"
            elif master.getName() not in cells:
                kind = "unknown"
            else:
                cell = cells[master.getName()]
                if cell.clock_gate:
                    kind = "clock_gate"
                elif cell.state:
                    kind = "register"
                else:
                    kind = "gate"
            pins = {}
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pin = iterm.getMTerm().getName()
                pins[pin] = net.getName()
                if iterm.isOutputSignal():
                    self.drivers[net.getName()] = (name, pin)
                else:
                    self.loads.setdefault(net.getName(), []).append((name, pin))
            self.instances[name] = {"inst": inst, "master": master.getName(), "kind": kind, "pins": pins}
            if kind == "register":
                output = [net for pin, net in pins.items() if self.drivers.get(net) == (name, pin)]
                self.instances[name]["key"] = register_key(name, sorted(output)[0] if output else None)
                self.registers[self.instances[name]["key"]] = name
        for bterm in block.getBTerms():
            net = bterm.getNet()
            if net is None or bterm.getSigType() in ("POWER", "GROUND"):
                continue
            if bterm.getIoType() == "INPUT":
                self.ports_in[bterm.getName()] = net.getName()
                self.drivers.setdefault(net.getName(), ("port", bterm.getName()))
            else:
                self.ports_out[bterm.getName()] = net.getName()
        say(f"{label}: {len(self.instances)} instances, {len(self.registers)} registers")

    def live(self):
        """Names of the instances that some output, macro or clock gate reads."""
        seen = set()
        stack = list(self.ports_out.values())
        for name, entry in self.instances.items():
            if entry["kind"] in ("macro", "clock_gate"):
                stack += [net for pin, net in entry["pins"].items() if (name, pin) in self.loads.get(net, [])]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "port" or driver[0] in seen:
                continue
            seen.add(driver[0])
            entry = self.instances[driver[0]]
            if entry["kind"] in ("gate", "register"):
                stack += [net for pin, net in entry["pins"].items() if (driver[0], pin) in self.loads.get(net, [])]
        return seen

    def place(self, name):
        inst = self.instances[name]["inst"]
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2.0 / self.units, (box.yMin() + box.yMax()) / 2.0 / self.units)


# Simulation on random values

class Simulator:
    def __init__(self, netlist, cells, width, seed, held):
        self.netlist = netlist
        self.cells = cells
        self.width = width // len(SEGMENTS) * len(SEGMENTS)
        self.mask = (1 << self.width) - 1
        self.seed = seed
        self.held = held
        self.values = {}

    def random(self, key):
        """Values of one input bit, the same in both netlists. Uniform values
        alone almost never reach the rare cases (a small count of set bits, one
        register address), so each segment of the values draws its bits
        differently: uniform, mostly low, mostly high, or as a small number
        on each bus."""
        digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
        generator = random.Random(digest)
        bit = re.search(r"\\?\[(\d+)\\?\]$", key)
        bit = int(bit.group(1)) if bit else 0
        size = self.width // len(SEGMENTS)
        value = 0
        for index, (kind, count) in enumerate(SEGMENTS):
            words = [generator.getrandbits(size) for _ in range(count)]
            if kind == "uniform":
                part = words[0]
            elif kind == "low":
                part = words[0]
                for word in words[1:]:
                    part &= word
            elif kind == "high":
                part = words[0]
                for word in words[1:]:
                    part |= word
            else:
                part = words[0] if bit < count else 0
            value |= part << (index * size)
        return value

    def state(self, name):
        return self.random("register:" + self.netlist.instances[name]["key"])

    def net(self, net):
        """The values of a net, evaluated through its fan-in."""
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(top)
            if driver is None:
                self.values[top] = 0
                stack.pop()
                continue
            name, pin = driver
            if name == "port":
                self.values[top] = self.held.get(pin, None)
                if self.values[top] is None:
                    self.values[top] = self.random("port:" + pin)
                elif self.values[top]:
                    self.values[top] = self.mask
                stack.pop()
                continue
            entry = self.netlist.instances[name]
            kind = entry["kind"]
            if kind == "register":
                cell = self.cells[entry["master"]]
                state = self.state(name)
                function = cell.outputs.get(pin)
                value = eval(function, {}, {cell.state[0]: state, cell.state[1]: ~state & self.mask}) & self.mask
                self.values[top] = value
                stack.pop()
                continue
            if kind != "gate":
                self.values[top] = self.random(f"pin:{name}/{pin}")
                stack.pop()
                continue
            cell = self.cells[entry["master"]]
            missing = [entry["pins"][p] for p in cell.inputs if p in entry["pins"] and entry["pins"][p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = cell.outputs.get(pin)
            scope = {p: self.values.get(entry["pins"].get(p), 0) for p in cell.inputs}
            self.values[top] = (eval(function, {}, scope) & self.mask) if function is not None else 0
            stack.pop()
        return self.values[net]

    def endpoints(self, live, inserted):
        """{endpoint: values} for each live register's next state, clock gate enable, macro input and output."""
        found = {}
        for name, entry in self.netlist.instances.items():
            kind = entry["kind"]
            if kind == "register" and name not in live:
                continue
            cell = self.cells.get(entry["master"])
            if kind == "register" and cell.next_state is not None:
                scope = {p: self.net(entry["pins"][p]) if p in entry["pins"] else 0 for p in cell.inputs}
                scope[cell.state[0]] = self.state(name)
                scope[cell.state[1]] = ~scope[cell.state[0]] & self.mask
                found["register:" + entry["key"]] = eval(cell.next_state, {}, scope) & self.mask
            elif kind == "clock_gate":
                found["gate:" + name] = self.net(entry["pins"]["GATE"])
            elif kind == "macro":
                for pin, net in entry["pins"].items():
                    if (name, pin) in self.netlist.loads.get(net, []):
                        found[f"macro:{name}/{pin}"] = self.net(net)
        for port, net in self.netlist.ports_out.items():
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in inserted):
                found["port:" + port] = self.net(net)
        return found


# Proof of equal nets

class Prover:
    """Proves with z3 that a net of the resynthesized netlist equals one of
    the base over the inputs, register outputs and macro outputs that both
    have. Equal random values alone have matched nets that differ only at a
    rare register address."""

    def __init__(self, base, new, cells, held, limit=5000):
        self.netlists = {"base": base, "new": new}
        self.cells = cells
        self.held = held
        self.limit = limit
        self.solver = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.ask("(set-option :timeout 20000)")
        self.proofs = 0

    def ask(self, text, answer=False):
        self.solver.stdin.write(text + "\n")
        self.solver.stdin.flush()
        return self.solver.stdout.readline().strip() if answer else None

    def variable(self, key, declared):
        name = "v" + hashlib.sha1(key.encode()).hexdigest()[:16]
        if name not in declared:
            declared[name] = f"(declare-const {name} Bool)"
        return name

    def cone(self, side, net, definitions, declared):
        """The SMT name of a net, after defining its fan-in."""
        netlist = self.netlists[side]
        stack = [net]
        while stack:
            top = stack[-1]
            key = f"{side}:{top}"
            if key in definitions:
                stack.pop()
                continue
            if len(definitions) > self.limit:
                return None
            driver = netlist.drivers.get(top)
            name = "n" + hashlib.sha1(key.encode()).hexdigest()[:16]
            if driver is None:
                definitions[key] = (name, "false")
                stack.pop()
                continue
            instance, pin = driver
            if instance == "port":
                if pin in self.held:
                    value = "true" if self.held[pin] else "false"
                else:
                    value = self.variable("port:" + pin, declared)
                definitions[key] = (name, value)
                stack.pop()
                continue
            entry = netlist.instances[instance]
            cell = self.cells.get(entry["master"])
            if entry["kind"] == "register":
                state = self.variable("register:" + entry["key"], declared)
                names = {cell.state[0]: state, cell.state[1]: f"(not {state})"}
                definitions[key] = (name, smt_expression(cell.texts[pin], names))
                stack.pop()
                continue
            if entry["kind"] != "gate" or cell.texts.get(pin) is None:
                definitions[key] = (name, self.variable(f"pin:{instance}/{pin}", declared))
                stack.pop()
                continue
            inputs = {p: entry["pins"].get(p) for p in cell.inputs}
            missing = [n for n in inputs.values() if n is not None and f"{side}:{n}" not in definitions]
            if missing:
                stack.extend(missing)
                continue
            names = {p: definitions[f"{side}:{n}"][0] if n is not None else "false" for p, n in inputs.items()}
            definitions[key] = (name, smt_expression(cell.texts[pin], names))
            stack.pop()
        return definitions[f"{side}:{net}"][0]

    def equal(self, new_net, base_net, inverted=False):
        definitions, declared = {}, {}
        left = self.cone("new", new_net, definitions, declared)
        right = self.cone("base", base_net, definitions, declared) if left else None
        if right is None:
            return False
        lines = ["(push)"] + list(declared.values())
        lines += [f"(define-fun {name} () Bool {value})" for name, value in definitions.values()]
        target = f"(not {right})" if inverted else right
        lines += [f"(assert (not (= {left} {target})))", "(check-sat)"]
        answer = self.ask("\n".join(lines), answer=True)
        self.ask("(pop)")
        self.proofs += 1
        return answer == "unsat"


# Patch

class Patch:
    def __init__(self, base, new, cells, base_sim, new_sim, prover, limit, netlist=False):
        self.prover = prover
        self.netlist = netlist
        self.base = base
        self.new = new
        self.cells = cells
        self.base_sim = base_sim
        self.new_sim = new_sim
        self.mask = base_sim.mask
        self.limit = limit
        self.mapped = {}
        self.created = {}
        self.nets = {}
        self.reconnected = []
        self.count = 0
        self.anchor = (0.0, 0.0)

        # Index the base's nets by their values
        self.index = {}
        for net in base.drivers:
            value = base_sim.net(net)
            if value in (0, self.mask):
                continue
            self.index.setdefault(value, []).append(net)

    def unit(self, name):
        return name.rsplit("/", 1)[0] + "/" if "/" in name else ""

    def nearest(self, net, candidates, inverted=False):
        """The candidate nearest the anchor that is proved equal to the net.
        Nets behind delay cells come last: on run r12 the nearest copy of a
        lane register was the output of a hold buffer, 1.4 ns late at ss."""
        def distance(candidate):
            driver = self.base.drivers[candidate]
            if driver[0] == "port":
                return (1, math.inf)
            x, y = self.base.place(driver[0])
            delayed = bool(DELAY.search(self.base.instances[driver[0]]["master"]))
            return (int(delayed), abs(x - self.anchor[0]) + abs(y - self.anchor[1]))
        for candidate in sorted(candidates, key=distance)[:4]:
            if self.prover.equal(net, candidate, inverted):
                return candidate
        return None

    def new_net(self, unit):
        self.count += 1
        name = f"{unit}eco_net_{self.count}"
        self.nets[name] = []
        return name

    def add_cell(self, name, master, unit):
        if name in self.created:
            stop(f"{name} is made twice")
        if len(self.created) >= self.limit:
            stop(f"the patch passes {self.limit} cells; the netlists differ more than an ECO should")
        self.created[name] = {"master": master, "pins": {}, "unit": unit}
        return self.created[name]

    def map_net(self, net):
        """The base net that carries the values of a new net, built where needed."""
        if net in self.mapped:
            return self.mapped[net]
        value = self.new_sim.net(net)
        driver = self.new.drivers.get(net)
        if driver is None:
            stop(f"new net {net} has no driver")
        name, pin = driver
        entry = self.new.instances.get(name)
        if value not in (0, self.mask) and value in self.index:
            found = self.nearest(net, self.index[value])
            if found is not None:
                self.mapped[net] = found
                return found
        if name == "port":
            self.mapped[net] = self.base.ports_in[pin]
            return self.mapped[net]
        kind = entry["kind"]
        inverted = ~value & self.mask
        if kind == "gate" and TIE.search(entry["master"]):
            unit = self.unit(name)
            cell_name = f"{unit}eco_tie_{len(self.created)}"
            cell = self.add_cell(cell_name, entry["master"], unit)
            output = self.new_net(unit)
            cell["pins"][pin] = output
            self.mapped[net] = output
            return output
        found = None
        if kind == "gate" and value not in (0, self.mask) and inverted in self.index:
            found = self.nearest(net, self.index[inverted], inverted=True)
        if found is not None:
            unit = self.unit(name)
            cell = self.add_cell(f"{unit}eco_cell_{len(self.created)}", PREFIX + "inv_1", unit)
            output = self.new_net(unit)
            cell["pins"]["A"] = found
            cell["pins"]["Y"] = output
            self.mapped[net] = output
            return output
        if kind == "register":
            key = entry["key"]
            if key in self.base.registers:
                base_name = self.base.registers[key]
                base_pins = self.base.instances[base_name]["pins"]
                if pin in base_pins:
                    self.mapped[net] = base_pins[pin]
                    return self.mapped[net]
                stop(f"register {base_name} has no {pin} in the base")
            created = self.created.get(name) or self.new_register(name)
            self.mapped[net] = created["pins"][pin]
            return self.mapped[net]
        if kind == "macro":
            self.mapped[net] = self.base.instances[name]["pins"][pin]
            return self.mapped[net]
        if kind != "gate":
            stop(f"new net {net} is driven by {name} ({kind}), which cannot be copied")

        # Copy the gate, then its inputs
        unit = self.unit(name)
        cell = self.add_cell(f"{unit}eco_cell_{len(self.created)}", entry["master"], unit)
        for out_pin, out_net in entry["pins"].items():
            if (name, out_pin) == self.new.drivers.get(out_net):
                copy = self.new_net(unit)
                cell["pins"][out_pin] = copy
                self.mapped.setdefault(out_net, copy)
        for in_pin in self.cells[entry["master"]].inputs:
            if in_pin in entry["pins"]:
                cell["pins"][in_pin] = self.map_net(entry["pins"][in_pin])
        return self.mapped[net]

    def new_register(self, name):
        entry = self.new.instances[name]
        master = entry["master"]
        scan = master if self.netlist else re.sub(r"__(e?df)", r"__s\1", master)
        if scan not in self.cells:
            stop(f"{master} of {name} has no scan twin")
        if name in self.base.instances:
            stop(f"new register {name} has the name of a base cell")
        unit = self.unit(name)
        cell = self.add_cell(name, scan, unit)
        cell["register"] = True
        cell["clock"] = entry["pins"].get("CLK")
        for pin, net in entry["pins"].items():
            if (name, pin) == self.new.drivers.get(net):
                output = net if net not in self.base.drivers else self.new_net(unit)
                self.nets.setdefault(output, [])
                cell["pins"][pin] = output
        return cell

    def patch_register(self, key):
        """Connect the data pins of a changed or new register to their new cones."""
        new_name = self.new.registers[key]
        entry = self.new.instances[new_name]
        cell = self.cells[entry["master"]]
        data_pins = [pin for pin in cell.inputs if pin not in ("CLK", "CLK_N", "RESET_B", "SET_B") and pin in entry["pins"]]
        if key in self.base.registers:
            base_name = self.base.registers[key]
            self.anchor = self.base.place(base_name)
            base_pins = self.base.instances[base_name]["pins"]
            base_cell = self.cells[self.base.instances[base_name]["master"]]
            for pin in data_pins:
                if pin not in base_cell.inputs:
                    stop(f"{base_name} ({self.base.instances[base_name]['master']}) has no {pin} pin for the new logic")
            for pin in data_pins:
                if (pin in base_pins and self.base_sim.net(base_pins[pin]) == self.new_sim.net(entry["pins"][pin])
                        and self.prover.equal(entry["pins"][pin], base_pins[pin])):
                    continue
                target = self.map_net(entry["pins"][pin])
                if base_pins.get(pin) != target:
                    self.reconnected.append((base_name, pin, base_pins.get(pin), target))
            return
        self.anchor = self.unit_centre(self.unit(new_name))
        created = self.created.get(new_name) or self.new_register(new_name)
        for pin in data_pins:
            created["pins"][pin] = self.map_net(entry["pins"][pin])

    def unit_centre(self, unit):
        points = [self.base.place(name) for name, entry in self.base.instances.items()
                  if entry["kind"] == "register" and name.startswith(unit)]
        if not points:
            return (0.0, 0.0)
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed database of the base")
    parser.add_argument("--synth", required=True, help="database of the resynthesized netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", help="Tcl file of odb edits")
    parser.add_argument("--frozen", help="TOML file of the sign-off [frozen] table, with the cells that the patch"
                                         " adds to the clock tree and those that the sweep removes")
    parser.add_argument("--netlist", action="store_true",
                        help="the base is a synthesized netlist: new registers keep their cell and their gated clock,"
                             " and join no scan chain")
    parser.add_argument("--check", action="store_true",
                        help="only compare, and fail where an endpoint differs, as on a patched database")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held in functional mode, such as scan_en=0")
    parser.add_argument("--inserted", action="append", default=[], metavar="PATTERN",
                        help="outputs that layout added or rewired, such as scan_out*")
    parser.add_argument("--width", type=int, default=14336, help="random values per net")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=int, default=300, help="most cells the patch may add")
    parser.add_argument("--leaf-sinks", type=int, default=24, help="most sinks of a clock leaf")
    arguments = parser.parse_args()
    if not arguments.check and not arguments.out:
        parser.error("give --out, or --check")
    if arguments.frozen and (arguments.check or arguments.netlist):
        parser.error("--frozen needs the routed base, without --check or --netlist")

    # Read the cell functions and both netlists
    cells = read_liberty(arguments.liberty)
    say(f"{len(cells)} cells in {arguments.liberty}")
    held = {port: int(value) for port, value in (item.split("=") for item in arguments.hold)}

    base_db = odb.dbDatabase.create()
    odb.read_db(base_db, arguments.base)
    new_db = odb.dbDatabase.create()
    odb.read_db(new_db, arguments.synth)
    base = Netlist(base_db.getChip().getBlock(), cells, "base")
    new = Netlist(new_db.getChip().getBlock(), cells, "resynthesized")
    held.update({port: 0 for port in base.ports_in if port not in new.ports_in})

    # Compare every endpoint on two sets of random values
    # Ports, register outputs and macro outputs take the same values in both
    # netlists, by name. Registers that feed nothing are left out, because the
    # flow removes them from the base after synthesis.
    base_live = base.live()
    new_live = new.live()
    unread = sum(1 for name, entry in new.instances.items() if entry["kind"] == "register" and name not in new_live)
    say(f"{unread} registers of the resynthesized netlist feed nothing and are left out")
    changed = None
    for seed in (arguments.seed, arguments.seed + 1):
        base_sim = Simulator(base, cells, arguments.width, seed, held)
        new_sim = Simulator(new, cells, arguments.width, seed, held)
        base_ends = base_sim.endpoints(base_live, arguments.inserted)
        new_ends = new_sim.endpoints(new_live, arguments.inserted)
        differ = {key for key in new_ends if base_ends.get(key) != new_ends[key]}
        gone = sorted(key for key in base_ends if key not in new_ends)
        changed = differ if changed is None else changed | differ
    say(f"{len(new_ends)} endpoints, {len(changed)} changed or new")
    for key in sorted(changed):
        say(f"  {key}: {'new' if key not in base_ends else 'changed'}")
    if gone:
        stop(f"{len(gone)} base endpoints are gone, first {gone[0]}")
    if arguments.check:
        if changed:
            stop(f"{len(changed)} endpoints differ from the resynthesized netlist")
        say("PASS every endpoint matches the resynthesized netlist")
        return
    unexpected = [key for key in changed if not key.startswith("register:")]
    if unexpected:
        stop(f"only registers may change, not {unexpected[0]}")

    # Copy each changed cone until it meets a net that the base has
    prover = Prover(base, new, cells, held)
    patch = Patch(base, new, cells, base_sim, new_sim, prover, arguments.limit, arguments.netlist)
    for key in sorted(changed):
        patch.patch_register(key.split(":", 1)[1])
    say(f"patch: {len(patch.created)} new cells, {len(patch.reconnected)} register pins reconnected,"
        f" {prover.proofs} matches tried with z3")
    write_patch(arguments, patch, base, new, cells)


def write_patch(arguments, patch, base, new, cells):
    """Place the new cells, choose clock leaves and scan positions, and write the edits."""
    created = patch.created

    # Place each new cell at the mean of what it connects to, repeatedly
    fixed = {}
    for name, cell in created.items():
        for pin, net in cell["pins"].items():
            fixed.setdefault(net, [])
    for net in fixed:
        points = []
        if net in base.drivers and base.drivers[net][0] != "port":
            points.append(base.place(base.drivers[net][0]))
        for load, _ in base.loads.get(net, []):
            if base.instances[load]["kind"] != "physical":
                points.append(base.place(load))
        fixed[net] = points
    for base_name, pin, old, target in patch.reconnected:
        fixed.setdefault(target, []).append(base.place(base_name))
    places = {name: patch.unit_centre(cell["unit"]) for name, cell in created.items()}
    members = {}
    for name, cell in created.items():
        for pin, net in cell["pins"].items():
            if pin != "CLK":
                members.setdefault(net, []).append(name)
    def relax(movable):
        for _ in range(50):
            for name in movable:
                points = []
                for pin, net in created[name]["pins"].items():
                    if pin == "CLK":
                        continue
                    points += fixed.get(net, [])
                    points += [places[other] for other in members.get(net, []) if other != name]
                if points:
                    places[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    if not arguments.netlist:
        relax(list(created))

    lines = ["# ECO edits, written by eco/eco_patch.py", "set block [ord::get_db_block]", "set db [ord::get_db]", ""]
    if arguments.netlist:
        netlist_clocks(base, new, created)
    else:
        scan_positions(arguments, base, new, cells, created, places)

        # Place the gates again around the flops, which have moved to their leaves
        relax([name for name, cell in created.items() if not cell.get("register")])

    # Create the cells and their nets
    lines.append("# New cells")
    for name, cell in created.items():
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {cell['master']}] {{{name}}}]")
        if not arguments.netlist:
            x, y = places[name]
            lines.append(f"$inst setLocation [expr {{int({x:.3f} * [$block getDbUnitsPerMicron])}}]"
                         f" [expr {{int({y:.3f} * [$block getDbUnitsPerMicron])}}]")
            lines.append("$inst setPlacementStatus PLACED")
    lines.append("")
    lines.append("# New nets")
    for net in sorted(patch.nets):
        lines.append(f"odb::dbNet_create $block {{{net}}}")
    lines.append("")
    lines.append("# Connect the new cells")
    for name, cell in created.items():
        for pin, net in sorted(cell["pins"].items()):
            lines.append(f"eco_connect {{{name}}} {pin} {{{net}}}")
    lines.append("")
    lines.append("# Move the changed register pins to their new cones")
    moves = []
    for base_name, pin, old, target in patch.reconnected:
        lines.append(f"eco_connect {{{base_name}}} {pin} {{{target}}}")
        moves.append((base_name, pin, target))
    lines.append("")
    if not arguments.netlist:
        lines.append("# Splice the new flops into their scan chains")
        for name, cell in created.items():
            if cell.get("scan_follower"):
                q_net = cell["pins"].get("Q")
                lines.append(f"eco_connect {{{cell['scan_follower']}}} SCD {{{q_net}}}")
                moves.append((cell["scan_follower"], "SCD", q_net))
        lines.append("")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"wrote {arguments.out}: {len(created)} cells, {len(patch.nets)} nets")
    if arguments.frozen:
        write_frozen(arguments.frozen, created, swept(base, cells, created, moves))


def swept(base, cells, created, moves):
    """The base cells that eco_sweep in eco/eco_edits.tcl removes after the
    patch, which are the gates left without a load, transitively, and the
    antenna diodes on their outputs."""
    pins = {name: dict(entry["pins"]) for name, entry in base.instances.items()}
    ports = set(base.ports_in.values()) | set(base.ports_out.values())
    loads = {}
    diodes = {}
    for net, net_loads in base.loads.items():
        for name, pin in net_loads:
            if "__diode" in base.instances[name]["master"]:
                diodes.setdefault(net, []).append(name)
            else:
                loads.setdefault(net, set()).add((name, pin))

    # Apply the new cells and the moved pins
    for name, cell in created.items():
        for pin, net in cell["pins"].items():
            if pin in cells[cell["master"]].inputs:
                loads.setdefault(net, set()).add((name, pin))
    queue = []
    for name, pin, net in moves:
        old = pins[name].get(pin)
        if old is not None:
            loads.get(old, set()).discard((name, pin))
            queue.append(old)
        pins[name][pin] = net
        loads.setdefault(net, set()).add((name, pin))

    # Remove drivers whose outputs have no load left
    removed = []
    destroyed = set()
    while queue:
        net = queue.pop(0)
        driver = base.drivers.get(net)
        if net in destroyed or loads.get(net) or net in ports or driver is None or driver[0] == "port":
            continue
        name = driver[0]
        if base.instances[name]["kind"] in ("register", "clock_gate", "macro"):
            continue
        outputs = [output for pin, output in pins[name].items() if base.drivers.get(output) == (name, pin)]
        if any(loads.get(output) or output in ports for output in outputs):
            continue
        for output in outputs:
            removed += diodes.get(output, [])
            destroyed.add(output)
        removed.append(name)
        for pin, net in pins[name].items():
            if net not in outputs:
                loads.get(net, set()).discard((name, pin))
                queue.append(net)
    return sorted(removed)


def write_frozen(path, created, removed):
    """Write the [frozen] table that excepts, by name, the new flops and the swept cells."""
    def printed(name):
        return name.replace("\\", "").replace("/", ".")
    flops = [name for name, cell in created.items() if cell.get("register")]
    lines = ["# rsd ECO frozen layout, generated by eco/eco_patch.py --frozen", "[frozen]", 'start = "$base_odb"',
             'keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]', "except = [", "  # New flops"]
    lines += [f'  "{printed(name)}",' for name in flops]
    lines.append("  # Cells swept after the patch")
    lines += [f'  "{printed(name)}",' for name in removed]
    lines.append("]")
    lines.append(f'reason = "the {len(flops)} new flops join existing leaves of the column clock and of the register'
                 f' file clock, so the clock tree gains them as sinks, and the sweep removes the {len(removed)} gates'
                 ' and antenna diodes of the replaced fan-in cones that the patch leaves without a load"')
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"wrote {path}: {len(flops)} new flops, {len(removed)} swept cells")


def netlist_clocks(base, new, created):
    """Clock each new register from the base's net of its clock gate or port."""
    for name, cell in created.items():
        if not cell.get("register"):
            continue
        root = clock_root(new, cell["clock"])
        kind, _, source = (root or "").partition(":")
        if kind == "port" and source in base.ports_in:
            cell["pins"]["CLK"] = base.ports_in[source]
        elif kind == "gate" and source in base.instances:
            outputs = [net for pin, net in base.instances[source]["pins"].items() if base.drivers.get(net) == (source, pin)]
            if len(outputs) != 1:
                stop(f"clock gate {source} of {name} has {len(outputs)} outputs in the base")
            cell["pins"]["CLK"] = outputs[0]
        else:
            stop(f"the clock of {name} ({root}) is not in the base")
        say(f"{name}: clock {cell['pins']['CLK']}")


def scan_positions(arguments, base, new, cells, created, places):
    """Choose a clock leaf and a scan position for each new register."""
    leaves = clock_leaves(base, cells)
    scan_flops = {name: entry for name, entry in base.instances.items()
                  if entry["kind"] == "register" and "SCD" in entry["pins"] and "SCE" in entry["pins"]}
    taken = {}
    sinks = {net: len(info["loads"]) for net, info in leaves.items()}
    for name, cell in created.items():
        if not cell.get("register"):
            continue
        root = clock_root(new, cell["clock"])
        candidates = [net for net, info in leaves.items() if info["root"] == root and sinks[net] < arguments.leaf_sinks]
        same_unit = [net for net in candidates if any(load.startswith(cell["unit"]) for load in leaves[net]["loads"])]
        if not candidates:
            stop(f"no clock leaf of {root} has room for {name}")
        # Take the leaf with a sink of the unit nearest the flop, and put the
        # flop beside that sink
        # On run r13 flops placed by their logic alone sat far from their
        # leaves' other sinks, and 23 clock pins went over the slew limit.
        x, y = places[name]
        def nearest_sink(net):
            own = [load for load in leaves[net]["loads"] if load.startswith(cell["unit"])] or leaves[net]["loads"]
            return min(own, key=lambda load: abs(base.place(load)[0] - x) + abs(base.place(load)[1] - y))
        def distance(net):
            sink_x, sink_y = base.place(nearest_sink(net))
            return abs(sink_x - x) + abs(sink_y - y)
        leaf = min(same_unit or candidates, key=distance)
        sinks[leaf] += 1
        cell["pins"]["CLK"] = leaf
        places[name] = x, y = base.place(nearest_sink(leaf))

        # Splice in ahead of the nearest scan flop on that leaf
        ahead = [load for load in leaves[leaf]["loads"] if load in scan_flops and load not in taken
                 and not synchronizer_second(base, load)]
        if not ahead:
            stop(f"no scan flop on {leaf} to splice {name} ahead of")
        follower = min(ahead, key=lambda load: abs(base.place(load)[0] - x) + abs(base.place(load)[1] - y))
        taken[follower] = name
        pins = scan_flops[follower]["pins"]
        cell["pins"]["SCD"] = pins["SCD"]
        cell["pins"]["SCE"] = pins["SCE"]
        cell["scan_follower"] = follower
        say(f"{name}: clock leaf {leaf} ({sinks[leaf]} sinks), scan ahead of {follower}")


def clock_root(netlist, net):
    """The clock gate or port that a clock net comes from, through buffers."""
    for _ in range(32):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        name, pin = driver
        if name == "port":
            return "port:" + pin
        entry = netlist.instances[name]
        if entry["kind"] == "clock_gate":
            return "gate:" + name
        if entry["kind"] != "gate" or len([p for p in entry["pins"] if (name, p) != netlist.drivers.get(entry["pins"][p])]) != 1:
            return None
        net = [n for p, n in entry["pins"].items() if (name, p) != netlist.drivers.get(n)][0]
    return None


def clock_leaves(netlist, cells):
    """{net: root, loads and driver place} for each net that clocks registers."""
    leaves = {}
    for name, entry in netlist.instances.items():
        if entry["kind"] != "register" or "CLK" not in entry["pins"]:
            continue
        net = entry["pins"]["CLK"]
        if net not in leaves:
            driver = netlist.drivers.get(net)
            if driver is None or driver[0] == "port":
                continue
            x, y = netlist.place(driver[0])
            leaves[net] = {"root": clock_root(netlist, net), "loads": [], "x": x, "y": y}
        leaves[net]["loads"].append(name)
    return leaves


def synchronizer_second(netlist, name):
    """True when the flop's scan input comes from the flop that feeds its data input."""
    pins = netlist.instances[name]["pins"]
    driver = netlist.drivers.get(pins.get("SCD"))
    return driver is not None and driver[0] != "port" and pins.get("D") in netlist.instances[driver[0]]["pins"].values()


if __name__ == "__main__":
    main()
