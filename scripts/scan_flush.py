# Scan flush simulation of the rsd netlist
import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.path.join(ROOT, "build", "netsim")
RESULTS = os.path.join(ROOT, "build", "flow", "results", "sky130hd", "rsd", "base")
LIBS_REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
CELL_DIR = os.path.join(LIBS_REF, "sky130_fd_sc_hd", "verilog")
CELL_MODELS = [os.path.join(CELL_DIR, "primitives.v"), os.path.join(CELL_DIR, "sky130_fd_sc_hd.v")]
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_MODEL = os.path.join(LIBS_REF, "sky130_sram_macros", "verilog", SRAM + ".v")
SRAM_OUTPUTS = {"dout0", "dout1"}
PHYSICAL_CELLS = r"sky130_(fd|ef)_sc_hd__(tapvpwrvgnd|fill|decap|diode)"
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__se?dfx")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__(e?df|dl[xr])")
REPEATER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|bufbuf|probe_p)")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp")
CORE_CHAINS = 8
CHAINS = 9
MARGIN = 64
THREADS = 2
TIMEOUT_SECONDS = 3600
TB = os.path.join(ROOT, "tb", "rsd_scan_tb.sv")

NETLIST_SCRIPT = """\
read_db {odb}
set remove {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    if {{[regexp {{{cells}}} [$master getName]]}} {{
      lappend remove [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $remove {out}
"""


def say(text):
    print(text, flush=True)


def stop(text):
    say(text)
    sys.exit(2)


def run(command, log, timeout=None):
    start = time.time()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\nstopped after {timeout} s\n")
            code = -1
        except OSError as error:
            handle.write(f"\ncannot run {command[0]}: {error}\n")
            code = -1
    return code, time.time() - start


def is_newer(target, sources):
    if not os.path.exists(target):
        return False
    stamp = os.path.getmtime(target)
    return all(os.path.getmtime(source) <= stamp for source in sources)


def write_netlist(odb, out):
    if is_newer(out, [odb]):
        say(f"netlist: {out} is up to date with {odb}")
        return out
    os.makedirs(os.path.dirname(out), exist_ok=True)
    script = out + ".tcl"
    with open(script, "w") as handle:
        handle.write(NETLIST_SCRIPT.format(odb=odb, cells=PHYSICAL_CELLS, out=out + ".part"))
    say(f"netlist: writing {out} from {odb}")
    code, seconds = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script], out + ".log")
    if code != 0 or not os.path.exists(out + ".part"):
        stop(f"FAIL netlist: openroad could not write {out}, see {out}.log")
    os.replace(out + ".part", out)
    say(f"netlist: written in {seconds:.0f} s")
    return out


def find_netlist(argument):
    if argument is None:
        for stage in ("6_final", "4_1_cts"):
            odb = os.path.join(RESULTS, stage + ".odb")
            if os.path.exists(odb):
                return write_netlist(odb, os.path.join(WORK, "netlist", stage + ".v"))
        stop(f"FAIL netlist: neither 6_final.odb nor 4_1_cts.odb in {RESULTS}")
    path = os.path.abspath(argument)
    if not os.path.exists(path):
        stop(f"FAIL netlist: {path} does not exist")
    if path.endswith(".odb"):
        stem = os.path.splitext(os.path.basename(path))[0]
        return write_netlist(path, os.path.join(WORK, "netlist", stem + ".v"))
    return path


def sram_model(folder):
    # Move the memory declaration ahead of its first use, which Icarus needs,
    # and silence the access messages
    out = os.path.join(folder, SRAM + ".v")
    text = open(SRAM_MODEL).read()
    declaration = "reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];\n"
    if declaration not in text or "  reg  csb0_reg;\n" not in text:
        stop(f"FAIL model: {SRAM_MODEL} is not the expected OpenRAM model")
    text = text.replace(declaration, "")
    text = text.replace("  reg  csb0_reg;\n", "  " + declaration + "  reg  csb0_reg;\n", 1)
    text = text.replace("parameter VERBOSE = 1 ;", "parameter VERBOSE = 0 ;")
    text = "`timescale 1ns/1ps\n" + text
    os.makedirs(folder, exist_ok=True)

    # Replace the file in one step, since make signoff runs two flushes at once
    if not os.path.exists(out) or open(out).read() != text:
        with open(f"{out}.{os.getpid()}", "w") as handle:
            handle.write(text)
        os.replace(f"{out}.{os.getpid()}", out)
    return out


def cell_outputs():
    outputs = {}
    module = None
    for line in open(CELL_MODELS[1]):
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            module = match.group(1)
            outputs.setdefault(module, set())
            continue
        match = re.match(r"\s*output\s+(?:reg\s+)?(\w+)", line)
        if match and module:
            outputs[module].add(match.group(1))
    outputs[SRAM] = set(SRAM_OUTPUTS)
    return outputs


class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.aliases = []
        self.parse()

    def statements(self):
        start = 0
        for match in re.finditer(r"\\\S*\s|;", self.text):
            if match.group(0) == ";":
                yield start, match.end()
                start = match.end()

    def parse(self):
        outputs = cell_outputs()
        modules = 0
        for start, end in self.statements():
            statement = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", " ", self.text[start:end], flags=re.S).strip()
            statement = re.sub(r"^endmodule\s*", "", statement)
            if statement.startswith("module"):
                modules += 1
                continue
            match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)", statement)
            if match:
                direction, high, low, name = match.groups()
                bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                for bit in bits:
                    self.ports[bit] = direction
                continue
            if re.match(r"(wire|reg)\b", statement) or not statement:
                continue
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+?)\s*;$", statement, re.S)
            if match:
                self.aliases.append((self.net_key(match.group(1)), self.net_key(match.group(2))))
                continue
            match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;$", statement, re.S)
            if not match:
                stop(f"FAIL netlist: cannot read the statement '{statement[:120]}' in {self.path}")
            cell, name, body = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)", body):
                pins[pin] = self.net_key(net) if net.strip() and "{" not in net else None
            instance = Instance(cell, name.lstrip("\\"), pins, (start, end))
            self.instances[instance.name] = instance
            cell_pins = outputs.get(cell)
            if cell_pins is None:
                stop(f"FAIL netlist: no model for cell {cell} ({instance.name})")
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in cell_pins:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        if modules != 1:
            stop(f"FAIL netlist: {self.path} has {modules} modules, a flat netlist is needed")

    @staticmethod
    def net_key(text):
        text = text.strip()
        if text.startswith("\\"):
            return re.sub(r"\s+", " ", text)
        return re.sub(r"\s+", "", text)

    def fanout(self, net):
        # Follow repeaters and inverters from a net, counting inversions
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.ports.get(current) == "output":
                found.append(("port", current, inverted))
            for source, target in self.aliases:
                if source == current or target == current:
                    stack.append((target if source == current else source, inverted))
            for instance, pin in self.loads.get(current, []):
                if REPEATER.match(instance.cell) and pin == "A":
                    stack.append((instance.pins.get("X"), inverted))
                elif INVERTER.match(instance.cell) and pin == "A":
                    stack.append((instance.pins.get("Y"), inverted ^ 1))
                else:
                    found.append((instance, pin, inverted))
        return found

    def source(self, net):
        # Walk back through repeaters and inverters to the first other driver
        inverted = 0
        for _ in range(64):
            if self.ports.get(net) == "input":
                return "port", net, inverted
            driver = self.drivers.get(net)
            if driver is None:
                return None, net, inverted
            instance, pin = driver
            if REPEATER.match(instance.cell):
                net = instance.pins.get("A")
            elif INVERTER.match(instance.cell):
                net = instance.pins.get("A")
                inverted ^= 1
            else:
                return instance, pin, inverted
        return None, net, inverted

    def clock_root(self, instance):
        net = instance.pins.get("CLK")
        for _ in range(64):
            kind, pin, _ = self.source(net)
            if kind == "port":
                return pin
            if kind is None or not CLOCK_GATE.match(kind.cell):
                return None
            net = kind.pins.get("CLK")
        return None

    def rewrite(self, instance, pin, net, path):
        start, end = instance.span
        statement = self.text[start:end]
        pattern = re.compile(r"\.%s\s*\(((?:\\\S+\s|[^()\\])*)\)" % pin)
        if not pattern.search(statement):
            stop(f"FAIL mutation: {instance.name} has no pin {pin}")
        if net.startswith("\\"):
            net += " "
        statement = pattern.sub(lambda match: f".{pin}({net})", statement, count=1)
        with open(path, "w") as handle:
            handle.write(self.text[:start] + statement + self.text[end:])


def trace_chains(netlist):
    chains = []
    problems = []
    used = set()
    for number in range(CHAINS):
        port = f"scan_in[{number}]"
        flops = []
        inverted = 0
        ended = False
        if port not in netlist.ports:
            problems.append(f"chain {number}: no port {port}")
            chains.append(None)
            continue
        net = port
        while True:
            reached = netlist.fanout(net)
            scan_pins = [(item[0], item[2]) for item in reached if item[0] != "port" and item[1] == "SCD"]
            exits = [(item[1], item[2]) for item in reached if item[0] == "port" and item[1].startswith("scan_out")]
            if len(scan_pins) > 1:
                problems.append(f"chain {number}: {net} feeds {len(scan_pins)} SCD pins")
                break
            if scan_pins:
                flop, parity = scan_pins[0]
                if flop.name in used:
                    problems.append(f"chain {number}: {flop.name} is reached twice")
                    break
                used.add(flop.name)
                flops.append(flop)
                inverted ^= parity
                net = flop.pins.get("Q")
                if net is None:
                    net = flop.pins.get("Q_N")
                    inverted ^= 1
                continue
            if len(exits) == 1 and exits[0][0] == f"scan_out[{number}]":
                inverted ^= exits[0][1]
                ended = True
            else:
                names = ", ".join(name for name, _ in exits) or "no scan_out port"
                problems.append(f"chain {number}: ends at {names} after {len(flops)} flops")
            break
        if not ended:
            chains.append(None)
            continue
        clocks = {netlist.clock_root(flop) for flop in flops}
        chains.append({"flops": flops, "inverted": inverted, "clocks": clocks})
    scan_flops = [i for i in netlist.instances.values() if SCAN_FLOP.match(i.cell)]
    plain_flops = [i for i in netlist.instances.values() if PLAIN_FLOP.match(i.cell)]
    unchained = [flop.name for flop in scan_flops if flop.name not in used]
    if unchained:
        problems.append(f"{len(unchained)} scan flops in no chain, first {unchained[0]}")
    for number, chain in enumerate(chains):
        if chain is None:
            continue
        names = [flop.name for flop in chain["flops"]] + [""]
        for first, second in zip(names, names[1:]):
            match = re.match(r"(.*/u_\w*sync)/stage1", first)
            if match and not second.startswith(match.group(1) + "/data_out"):
                problems.append(f"chain {number}: {first} is not followed by its second stage")
        expected = {"clk"} if number < CORE_CHAINS else {"pclk"}
        if chain["clocks"] != expected:
            problems.append(f"chain {number}: clocked from {sorted(str(c) for c in chain['clocks'])}, expected {sorted(expected)}")
        if not chain["flops"]:
            problems.append(f"chain {number}: no flops")
    enables = netlist.fanout("scan_en")
    enable_pins = {(item[0].name, item[2]) for item in enables if item[0] != "port" and item[1] == "SCE"}
    for flop in scan_flops:
        if (flop.name, 0) not in enable_pins:
            problems.append(f"{flop.name}: SCE is not driven by scan_en")
            break
    return chains, problems, len(scan_flops), len(plain_flops)


def verilator_build(netlist_path, folder, models):
    binary = os.path.join(folder, "rsd_scan_tb")
    sources = [TB, netlist_path] + models
    if is_newer(binary, sources + [os.path.abspath(__file__)]):
        say(f"build: {binary} is up to date")
        return [binary]
    command = [
        "verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "rsd_scan_tb",
        "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
        "--output-split", "20000", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
        "-Mdir", folder, "-o", "rsd_scan_tb",
    ] + sources
    say(f"build: verilator on {netlist_path}, {THREADS} jobs")
    log = os.path.join(folder, "build.log")
    os.makedirs(folder, exist_ok=True)
    code, seconds = run(command, log)
    if code != 0 or not os.path.exists(binary):
        tail = open(log).read().splitlines()[-5:]
        for line in tail:
            say(f"build: {line}")
        stop(f"FAIL build: verilator stopped with code {code}, see {log}")
    say(f"build: done in {seconds:.0f} s")
    return [binary]


def icarus_build(bench, top, netlist_path, folder, models):
    os.makedirs(folder, exist_ok=True)
    image = os.path.join(folder, top + ".vvp")

    # Give the flops a unit clock-to-output delay so that no flop sees its
    # input change in the delta cycles of a zero-delay clock tree
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", top,
               "-o", image, bench, netlist_path] + models
    say(f"build: iverilog on {netlist_path}")
    log = os.path.join(folder, "build.log")
    code, seconds = run(command, log)
    errors = [line for line in open(log) if "error" in line.lower()]
    if code != 0 or errors or not os.path.exists(image):
        for line in errors[:5]:
            say(f"build: {line.rstrip()}")
        stop(f"FAIL build: iverilog stopped with code {code}, see {log}")
    say(f"build: done in {seconds:.0f} s")
    return ["vvp", "-n", image]


def flush(command, chains, folder, seed):
    lengths = ",".join(str(len(chain["flops"])) for chain in chains)
    inverts = ",".join(str(chain["inverted"]) for chain in chains)
    arguments = command + [f"+verilator+seed+{seed}", "+verilator+rand+reset+2", f"+margin={MARGIN}",
                           f"+lengths={lengths}", f"+inverts={inverts}"]
    log = os.path.join(folder, "flush.log")
    say(f"flush: running {' '.join(os.path.basename(word) for word in command)}, seed {seed}")
    code, seconds = run(arguments, log, timeout=TIMEOUT_SECONDS)
    lines = open(log).read().splitlines()
    for line in lines:
        if line.startswith(("scan:", "ERROR")):
            say(f"flush: {line}")
    verdict = [line for line in lines if line.startswith(("PASS", "FAIL"))]
    say(f"flush: simulation took {seconds:.1f} s")
    if not verdict:
        stop(f"FAIL scan flush: no verdict from the simulation, exit code {code}, see {log}")
    passed = code == 0 and verdict[-1].startswith("PASS")
    failed = {int(match.group(1)) for match in (re.match(r"scan: chain (\d+) FAIL", line) for line in lines) if match}
    return passed, failed, verdict[-1]


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the netlist.")
    parser.add_argument("netlist", nargs="?", help="flat netlist (.v) or database (.odb)")
    parser.add_argument("--cut-chain", type=int, metavar="N",
                        help="tie the SCD of the middle flop of chain N low in a copy and expect the flush to fail")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random flop start values in Verilator")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator",
                        help="two-state Verilator, or four-state Icarus with every flop starting unknown")
    arguments = parser.parse_args()
    if arguments.cut_chain is not None and not 0 <= arguments.cut_chain < CHAINS:
        parser.error(f"--cut-chain takes 0 to {CHAINS - 1}")
    start = time.time()

    # Read the netlist and trace the chains
    netlist_path = find_netlist(arguments.netlist)
    say(f"netlist: {netlist_path}")
    netlist = Netlist(netlist_path)
    say(f"netlist: {len(netlist.instances)} instances")
    chains, problems, scan_count, plain_count = trace_chains(netlist)
    for number, chain in enumerate(chains):
        if chain is not None:
            clocks = ",".join(sorted(str(c) for c in chain["clocks"]))
            say(f"chain {number}: {len(chain['flops'])} flops on {clocks}, "
                f"{'inverting' if chain['inverted'] else 'non-inverting'}")
    say(f"chains: {scan_count} scan flops, {plain_count} flops without scan")
    for problem in problems:
        say(f"chains: {problem}")
    if problems or None in chains:
        say(f"FAIL scan flush: {len(problems)} chain problems in {netlist_path}")
        return 1

    # Cut one chain in a copy
    stem = os.path.splitext(os.path.basename(netlist_path))[0]
    folder = os.path.join(WORK, "scan", stem)
    simulated = netlist_path
    if arguments.cut_chain is not None:
        chain = chains[arguments.cut_chain]
        victim = chain["flops"][len(chain["flops"]) // 2]
        folder = os.path.join(WORK, "scan", f"{stem}_cut{arguments.cut_chain}")
        os.makedirs(folder, exist_ok=True)
        simulated = os.path.join(folder, f"{stem}_cut{arguments.cut_chain}.v")
        netlist.rewrite(victim, "SCD", "1'b0", simulated)
        say(f"cut: SCD of {victim.name} tied low in {simulated}")

    # Build and run
    models = CELL_MODELS + [sram_model(os.path.join(WORK, "models"))]
    if arguments.simulator == "icarus":
        folder = os.path.join(folder, "icarus")
        command = icarus_build(TB, "rsd_scan_tb", simulated, folder, models)
    else:
        command = verilator_build(simulated, os.path.join(folder, "obj"), models)
    passed, failed, verdict = flush(command, chains, folder, arguments.seed)
    total = time.time() - start
    lengths = "/".join(str(len(chain["flops"])) for chain in chains)
    if arguments.cut_chain is not None:
        if passed or failed != {arguments.cut_chain}:
            chains_failed = ", ".join(str(number) for number in sorted(failed)) or "none"
            say(f"FAIL scan flush cut test: chain {arguments.cut_chain} cut, chains failed: {chains_failed} ({verdict})")
            return 1
        say(f"PASS scan flush cut test: chain {arguments.cut_chain} cut and the flush failed ({verdict}), {total:.0f} s")
        return 0
    if not passed:
        say(f"FAIL scan flush: {verdict}")
        return 1
    say(f"PASS scan flush: {CHAINS} chains, lengths {lengths}, {total:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
