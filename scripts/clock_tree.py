# Clock insertion and skew of the rsd block
import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build/flow/results/sky130hd/rsd/base")
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
MACRO_CLOCK_PINS = ("clk0", "clk1")
CLOCKS = ("clk", "pclk")
MAX_INSERTION_NS = 3.5
MAX_SKEW_NS = 0.7
WORST_SHOWN = 8

# Arrival of each sink, relative to the clock edge that launched it. The path
# tags tell the clock, its edge and whether the clock was propagated.
SINK_ARRIVALS = r"""
proc figure_sink_arrivals {} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        if {![regexp {dlclkp} [[[$pin instance] cell] name]]} { lappend sinks $pin }
    }
    foreach inst [get_cells -hierarchical -filter "ref_name == %(sram)s"] {
        foreach name {%(macro_pins)s} {
            set pin [get_pins -quiet -of_objects $inst -filter "name == $name"]
            if {[llength $pin] && [lsearch -exact $sinks $pin] < 0} { lappend sinks $pin }
        }
    }
    sta::find_timing
    set lines {}
    foreach pin $sinks {
        set vertex [lindex [$pin vertices] 0]
        set found {}
        foreach {corner_side keep} {max late min early} {
            set paths [$vertex path_iterator rise $corner_side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} continue
                set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
                set key "$clock $kind $edge $keep"
                if {![dict exists $found $key]
                    || ($keep eq "late" && $time > [dict get $found $key])
                    || ($keep eq "early" && $time < [dict get $found $key])} { dict set found $key $time }
            }
            $paths finish
        }
        set fields [list [get_full_name $pin] [[[$pin instance] cell] name]]
        dict for {key time} $found { lappend fields "$key [format %%.4f $time]" }
        lappend lines [join $fields "\t"]
    }
    return [join $lines "\n"]
}
"""


class Report:
    def __init__(self):
        self.failed = []

    def figure(self, name, value, limit=None, passed=True):
        state = "ok" if passed else "FAIL"
        bound = f" (limit {limit})" if limit is not None else ""
        print(f"clock_tree: {name}: {value}{bound} {state}", flush=True)
        if not passed:
            self.failed.append(name)

    def note(self, text):
        print(f"clock_tree: note: {text}", flush=True)


class TclError(Exception):
    pass


def run_tcl(design, command):
    design.evalTclString(f"set ::figure_code [catch {{{command}}} ::figure_result]")
    result = design.evalTclString("set ::figure_result")
    if design.evalTclString("set ::figure_code") != "0":
        raise TclError(f"{command.strip().splitlines()[0]}: {result}")
    return result


def tree_cells(block, clock):
    port = block.findBTerm(clock)
    net = port.getNet() if port else None
    direct = len(net.getITerms()) if net else 0
    buffers = sum(1 for inst in block.getInsts() if re.match(rf"clk(buf|load|inv)\w*_{clock}$", inst.getName()))
    return direct, buffers


def load(arguments, design):
    run_tcl(design, "set_thread_count 2")
    for path in arguments.liberty:
        print(f"clock_tree: reading {path}", flush=True)
        run_tcl(design, f"read_liberty {{{path}}}")
    design.readDb(arguments.odb)
    if design.getBlock() is None:
        raise TclError(f"{arguments.odb} holds no block")

    # Source the SDC as it stands after the clock tree
    run_tcl(design, "set ::clock_tree_built 1")
    run_tcl(design, f"read_sdc {{{arguments.sdc}}}")
    run_tcl(design, "set_propagated_clock [all_clocks]")
    if arguments.spef:
        run_tcl(design, f"read_spef {{{arguments.spef}}}")
    else:
        run_tcl(design, f"source {{{arguments.rc}}}")
        run_tcl(design, "estimate_parasitics -placement")


def check(arguments):
    import openroad

    report = Report()
    tech = openroad.Tech()
    design = openroad.Design(tech)
    print(f"clock_tree: {arguments.odb}, {'SPEF ' + arguments.spef if arguments.spef else 'placement parasitics'}", flush=True)
    try:
        load(arguments, design)
        run_tcl(design, SINK_ARRIVALS % {"sram": SRAM, "macro_pins": " ".join(MACRO_CLOCK_PINS)})
        print("clock_tree: timing the clock network", flush=True)
        table = run_tcl(design, "figure_sink_arrivals")
    except TclError as error:
        print(f"clock_tree: cannot run: {error}")
        print("clock_tree: FAIL")
        return 2
    block = design.getBlock()

    # Sort the sinks by clock
    arrivals = {clock: [] for clock in CLOCKS}
    early = {clock: [] for clock in CLOCKS}
    unclocked, ideal, inverted, other = [], [], [], set()
    macro_pins = 0
    for line in table.splitlines():
        fields = line.split("\t")
        pin, cell, keys = fields[0], fields[1], fields[2:]
        macro_pins += cell == SRAM
        if not keys:
            unclocked.append(pin)
        for key in keys:
            clock, kind, edge, side, time = key.split()
            if side == "early":
                if clock in early:
                    early[clock].append(float(time))
                continue
            if kind == "ideal":
                ideal.append(pin)
            if edge == "fall":
                inverted.append(pin)
            if clock in arrivals:
                arrivals[clock].append((float(time), pin, cell))
            else:
                other.add(clock)
    report.figure("sinks", len(table.splitlines()), None, bool(table.strip()))
    report.figure("macro_clock_pins", macro_pins, 8 * len(MACRO_CLOCK_PINS), macro_pins == 8 * len(MACRO_CLOCK_PINS))
    report.figure("unclocked_sinks", len(unclocked), 0, not unclocked)
    for pin in unclocked[:WORST_SHOWN]:
        report.note(f"{pin} has no clock arrival")
    report.figure("ideal_clock_sinks", len(ideal), 0, not ideal)
    report.figure("sinks_on_inverted_clock", len(inverted))
    if other:
        report.note(f"clocks not measured: {' '.join(sorted(other))}")

    # Judge insertion and skew of each clock
    for clock in CLOCKS:
        direct, buffers = tree_cells(block, clock)
        report.figure(f"{clock}_tree_buffers", buffers, "at least 1", buffers > 0)
        report.figure(f"{clock}_port_fanout", direct)
        sinks = sorted(arrivals[clock], reverse=True)
        if not sinks:
            report.figure(f"{clock}_sinks", 0, "at least 1", False)
            continue
        latest, earliest = sinks[0][0], sinks[-1][0]
        macros = [time for time, _, cell in sinks if cell == SRAM]
        report.figure(f"{clock}_sinks", len(sinks))
        report.figure(f"{clock}_insertion_ns", f"{latest:.3f}", MAX_INSERTION_NS, latest <= MAX_INSERTION_NS)
        report.figure(f"{clock}_skew_ns", f"{latest - earliest:.3f}", MAX_SKEW_NS, latest - earliest <= MAX_SKEW_NS)
        report.figure(f"{clock}_earliest_ns", f"{earliest:.3f}")

        # Report the spread under the SDC's early derate as well
        # Skew is judged on the late arrivals alone. The latest late arrival
        # against the earliest early one, without credit for the common path,
        # bounds the spread that on-chip variation adds.
        if early[clock]:
            report.figure(f"{clock}_earliest_early_ns", f"{min(early[clock]):.3f}")
            report.figure(f"{clock}_late_to_early_ns", f"{latest - min(early[clock]):.3f}")
        else:
            report.figure(f"{clock}_earliest_early_ns", "none", "one per sink", False)
        if macros:
            report.figure(f"{clock}_macro_pins_ns", f"{min(macros):.3f} to {max(macros):.3f}")
        for time, pin, cell in sinks[:WORST_SHOWN]:
            report.note(f"{clock} latest {time:.3f} ns {pin} ({cell})")
        for time, pin, cell in sinks[-3:]:
            report.note(f"{clock} earliest {time:.3f} ns {pin} ({cell})")

    if report.failed:
        print(f"clock_tree: FAIL: {', '.join(report.failed)}")
        return 1
    print("clock_tree: PASS")
    return 0


def main():
    pdk = os.environ.get("PDK_ROOT", "")
    flow = os.environ.get("FLOW_HOME", "")
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=os.path.join(RESULTS, "4_1_cts.odb"))
    parser.add_argument("--sdc", default=os.path.join(ROOT, "flow/rsd_func.sdc"))
    parser.add_argument("--spef")
    parser.add_argument("--rc", default=os.path.join(flow, "platforms/sky130hd/setRC.tcl"))
    parser.add_argument("--liberty", nargs="+", default=[os.path.join(pdk, "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")]
                        + sorted(glob.glob(os.path.join(ROOT, "build/flow/views/*.lib"))))
    arguments = parser.parse_args()
    missing = [path for path in [arguments.odb, arguments.sdc, arguments.spef or arguments.rc] + arguments.liberty if not os.path.exists(path)]
    if not any(SRAM in os.path.basename(path) for path in arguments.liberty):
        missing.append(f"a Liberty view of {SRAM}")
    if missing:
        print(f"clock_tree: cannot run: {', '.join(missing)} missing")
        print("clock_tree: FAIL")
        return 2
    try:
        import openroad  # noqa: F401
    except ImportError:
        # openroad -python exits 0 whatever the script returns: read the verdict line
        command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        try:
            run = subprocess.run(command, timeout=3600, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace")
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"clock_tree: cannot run openroad: {error}")
            print("clock_tree: FAIL")
            return 2
        output = "\n".join(line for line in run.stdout.splitlines() if "ORD-0039" not in line)
        print(output)
        verdict = re.findall(r"^clock_tree: (PASS|FAIL)", output, re.M)
        if not verdict or not output.rstrip().splitlines()[-1].startswith("clock_tree: "):
            print("clock_tree: cannot run: openroad gave no verdict")
            print("clock_tree: FAIL")
            return 2
        if re.search(r"^clock_tree: cannot run", output, re.M):
            return 2
        return 0 if verdict[-1] == "PASS" else 1
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
