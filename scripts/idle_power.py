# Idle against full-load power of the rsd block
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build/flow/results/sky130hd/rsd/base")
SCRATCH = os.path.join(ROOT, "build/power")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
CELL_VERILOG = os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
SRAM_VERILOG = os.path.join(PDK_ROOT, f"sky130A/libs.ref/sky130_sram_macros/verilog/{SRAM}.v")
CORNER = "tt_025C_1v80"
CELL_LIBERTY = os.path.join(PDK_ROOT, f"sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{CORNER}.lib")
SRAM_LIBERTY = os.path.join(ROOT, f"build/flow/views/{SRAM}_TT_1p8V_25C.lib")
LAYER_RC = os.path.join(FLOW_HOME, "platforms/sky130hd/setRC.tcl")
SDC = os.path.join(ROOT, "flow/rsd_func.sdc")
WRAPPER = os.path.join(ROOT, "tb/rsd_power_tb.sv")
FINAL_STAGES = ("6_final", "5_route", "4_1_cts")
TREE_STAGES = ("4_", "5_", "6_")
RUNS = ("idle", "workload")
DUT_SCOPE = "rsd_power_tb.bench.dut."
THREADS = 3

MAX_RATIO_PCT = 15.0
# A register without simulated activity takes its D input's propagated
# activity, so about 180 of the 9,000 may go without
MIN_REGISTER_MATCH_PCT = 98.0
MAX_DEFAULT_PIN_PCT = 1.0
MAX_SUM_MISMATCH_PCT = 0.1

# Activity annotation and power of one run. Registers are found by the RTL
# name that synthesis keeps in the instance name (path/register[bit]$_TYPE_),
# and the clock gates and SRAMs by their RTL instance path. Every other pin
# takes its activity by propagation from these, the input ports and the clocks.
POWER_TCL = r"""
# Read the design
read_liberty %(cell_liberty)s
read_liberty %(sram_liberty)s
read_db %(odb)s
%(tree)s
read_sdc %(sdc)s
%(propagate)s
%(parasitics)s

# Load the window's activity: transitions per second and duty by RTL bit
set activity [dict create]
set file [open %(activity)s]
while {[gets $file line] >= 0} {
    lassign [split $line " "] name density duty
    dict set activity $name [list $density $duty]
}
close $file

proc annotate {pin density duty} {
    sta::set_power_pin_activity $pin $density $duty
    incr ::annotated
}
set annotated 0

# Annotate register outputs
set registers 0
set matched 0
set unmatched [open %(unmatched)s w]
foreach cell [all_registers -cells] {
    if {[get_property $cell ref_name] eq "%(sram)s"} continue
    incr registers
    set name [get_full_name $cell]
    set key [string map {/ .} [regsub {\$[^/$]*$} $name ""]]
    if {![dict exists $activity $key]} { set key "$key\[0\]" }
    # A register that synthesis named itself (_123_), such as a bit of a
    # packed array that it took as an enabled flop, keeps its RTL name on the
    # net at its Q pin
    if {![dict exists $activity $key] && [regexp {/_[0-9]+_$} $name]} {
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $pin]
            if {[get_property $pin lib_pin_name] eq "Q" && $net ne ""} {
                set key [string map {/ .} [get_full_name $net]]
            }
        }
    }
    if {![dict exists $activity $key]} {
        puts $unmatched $name
        continue
    }
    incr matched
    lassign [dict get $activity $key] density duty
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $pin lib_pin_name] eq "Q_N"} {
            annotate $pin $density [expr {1.0 - $duty}]
        } else {
            annotate $pin $density $duty
        }
    }
}
close $unmatched
puts "POWER registers $registers $matched"

# Annotate the outputs of the clock gates and SRAMs that the RTL instantiates
set kit_pins 0
set kit_matched 0
set kit_cells [concat [get_cells -hierarchical -filter "ref_name =~ *dlclkp*"] \
                      [get_cells -hierarchical -filter "ref_name == %(sram)s"]]
foreach cell $kit_cells {
    set prefix [string map {/ .} [get_full_name $cell]]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        incr kit_pins
        set key "$prefix.[get_property $pin lib_pin_name]"
        if {[dict exists $activity $key]} {
            incr kit_matched
            annotate $pin {*}[dict get $activity $key]
        }
    }
}
puts "POWER kit_cells [llength $kit_cells] $kit_pins $kit_matched"

# Annotate input ports other than clocks
set ports 0
set ports_matched 0
foreach port [all_inputs -no_clocks] {
    incr ports
    set key [get_full_name $port]
    if {[dict exists $activity $key]} {
        incr ports_matched
        annotate [sta::get_port_pin $port] {*}[dict get $activity $key]
    }
}
puts "POWER ports $ports $ports_matched"

# Hold tie cell outputs at their values. They have no inputs, so propagation
# would otherwise start them at the default input activity.
set ties 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ *__conb_*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        sta::set_power_pin_activity $pin 0.0 [expr {[get_property $pin lib_pin_name] eq "HI" ? 1.0 : 0.0}]
        incr ties
    }
}
puts "POWER ties $ties"

# Hold unconnected inputs low, as scan inputs are before the chains are stitched
set floating 0
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    if {[$pin net] eq "NULL"} {
        sta::set_power_pin_activity $pin 0.0 0.0
        incr floating
    }
}
puts "POWER floating $floating"

# Compare propagated with simulated activity on nets that keep RTL names
set named {}
set simulated_sum 0.0
set propagated_sum 0.0
foreach net [get_nets -hierarchical *] {
    set key [string map {/ .} [get_full_name $net]]
    if {![dict exists $activity $key]} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    lassign [get_property $driver activity] density duty origin
    if {$origin ne "propagated"} continue
    lappend named $driver $key
    set simulated_sum [expr {$simulated_sum + [lindex [dict get $activity $key] 0]}]
    set propagated_sum [expr {$propagated_sum + $density}]
}
puts "POWER named_nets [expr {[llength $named] / 2}] $simulated_sum $propagated_sum"

# Annotate those nets' drivers as well, which bounds the error downstream
foreach {driver key} $named {
    annotate $driver {*}[dict get $activity $key]
}
puts "POWER annotated $annotated"

# Find the power, which propagates activity again
set scene [sta::cmd_scene]
puts "POWER design [sta::design_power $scene]"

# Count pins by the origin of their activity
set origins [dict create]
set defaults [open %(defaults)s w]
foreach pin [get_pins -hierarchical *] {
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin in {input unknown}} { puts $defaults "$origin [get_full_name $pin]" }
}
close $defaults
dict for {origin count} $origins { puts "POWER origin $origin $count" }

# Sum standard-cell power by unit
set units [dict create]
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    if {[get_property $cell ref_name] eq "%(sram)s"} {
        puts "POWER sram $name [sta::instance_power $cell $scene]"
        continue
    }
    set unit [expr {[string first / $name] < 0 ? "top" : [lindex [split $name /] 0]}]
    set total [lindex [sta::instance_power $cell $scene] 3]
    dict set units $unit [expr {[dict exists $units $unit] ? [dict get $units $unit] + $total : $total}]
}
dict for {unit total} $units { puts "POWER unit $unit $total" }
puts "POWER done"
"""


class Report:
    def __init__(self):
        self.failed = []

    def figure(self, name, value, limit=None, passed=True):
        state = "ok" if passed else "FAIL"
        bound = f" (limit {limit})" if limit is not None else ""
        print(f"idle_power: {name}: {value}{bound} {state}", flush=True)
        if not passed:
            self.failed.append(name)

    def note(self, text):
        print(f"idle_power: note: {text}", flush=True)

    def progress(self, text):
        print(f"idle_power: {text}", flush=True)


class CheckError(Exception):
    pass


def newest_database():
    found = [os.path.join(RESULTS, f"{stage}.odb") for stage in FINAL_STAGES]
    found = [path for path in found if os.path.exists(path)]
    if not found:
        raise CheckError(f"none of {', '.join(s + '.odb' for s in FINAL_STAGES)} in {RESULTS}; give --odb")
    return max(found, key=os.path.getmtime)


def require(path, what):
    if not os.path.exists(path):
        raise CheckError(f"{what} missing: {path}")


def bench_sources():
    with open(os.path.join(ROOT, "design.json")) as file:
        design = json.load(file)
    rtl = [os.path.join(ROOT, name) for name in design["files"]]
    bench = [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    period = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"]
    if design["bench"]["top"] != "rsd_tb" or len(period) != 1:
        raise CheckError("design.json: bench top is not rsd_tb or clk has no single period")
    for path in rtl + bench:
        require(path, "source")
    return rtl, bench, period[0]


# Build the bench once with SAIF tracing. The SRAM model is the PDK's with
# VERBOSE at 0, because the PDK sets it to 1 and prints every access.
def build_bench(report, rtl, bench):
    sram_model = os.path.join(SCRATCH, f"{SRAM}.v")
    with open(SRAM_VERILOG) as file:
        text = file.read()
    quiet = re.sub(r"parameter VERBOSE = 1 ;", "parameter VERBOSE = 0 ;", text)
    if quiet == text:
        raise CheckError(f"{SRAM_VERILOG}: no 'parameter VERBOSE = 1 ;' to turn off")
    if not os.path.exists(sram_model) or open(sram_model).read() != quiet:
        with open(sram_model, "w") as file:
            file.write(quiet)

    objects = os.path.join(SCRATCH, "obj")
    binary = os.path.join(objects, "bench")
    sources = [os.path.join(CELL_VERILOG, "primitives.v"), os.path.join(CELL_VERILOG, "sky130_fd_sc_hd.v"),
               sram_model] + rtl + bench + [WRAPPER]
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--build-jobs", str(THREADS),
               "--Mdir", objects, "--top-module", "rsd_power_tb", "-o", "bench"] + sources
    stamp = os.path.join(SCRATCH, "build.cmd")
    current = os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == " ".join(command)
    if current and all(os.path.getmtime(path) < os.path.getmtime(binary) for path in sources):
        report.progress("bench build is up to date")
        return binary

    report.progress("building the RTL bench with SAIF tracing (about 2 minutes)")
    log = os.path.join(SCRATCH, "build.log")
    with open(log, "w") as file:
        result = subprocess.run(command, cwd=ROOT, stdout=file, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(binary):
        raise CheckError(f"verilator failed ({result.returncode}), see {log}")
    with open(stamp, "w") as file:
        file.write(" ".join(command))
    return binary


def simulate(binary, run, period, log, trace=None, stop_ns=None):
    command = [binary, f"+test={run}"]
    if trace:
        command.append(f"+power_trace={trace}")
    if stop_ns is not None:
        command.append(f"+power_stop_ns={stop_ns:.3f}")
    command.append(f"+period_ns={period}")
    with open(log, "w") as file:
        result = subprocess.run(command, cwd=ROOT, stdout=file, stderr=subprocess.STDOUT, timeout=600)
    with open(log) as file:
        lines = file.read().splitlines()
    if result.returncode != 0:
        raise CheckError(f"{run}: the bench exited with {result.returncode}, see {log}")
    if any(line.startswith("ERROR") or line == "BENCH FAIL" for line in lines):
        raise CheckError(f"{run}: the bench reports errors, see {log}")
    return lines


def notes_before(lines, stop_ns):
    found = []
    for line in lines:
        match = re.match(r"([0-9.]+) ns: ", line)
        if match and float(match.group(1)) < stop_ns:
            found.append(line)
    return found


# The idle window is the one that the bench reports. The workload's steady
# part runs from the first output word, when every unit has work, to the last
# input word of the workload case, found from its last SDS's latency. The
# bench sends the patching case right behind the workload case ("sending 8
# and 9 SDSs back to back"); the window ends with the workload case, so that
# full load means the same input in every release.
def find_window(run, lines, period):
    if "BENCH PASS" not in lines:
        raise CheckError(f"{run}: no BENCH PASS")
    if run == "idle":
        figures = dict(re.findall(r"^FIGURE (idle_begin_ns|idle_end_ns) ([0-9.]+)$", "\n".join(lines), re.M))
        if len(figures) != 2:
            raise CheckError("idle: no idle_begin_ns and idle_end_ns figures")
        begin, end = float(figures["idle_begin_ns"]), float(figures["idle_end_ns"])
    else:
        starts = re.findall(r"^([0-9.]+) ns: SDS \w+ output starts, (\d+) cycles after its last input word$",
                            "\n".join(lines), re.M)
        sent = re.search(r"^[0-9.]+ ns: sending (\d+)(?: and (\d+))? SDSs back to back$", "\n".join(lines), re.M)
        if not sent:
            raise CheckError("workload: no line of the SDSs sent back to back")
        workload = int(sent.group(1))
        total = workload + int(sent.group(2) or 0)
        if len(starts) != total or workload < 3:
            raise CheckError(f"workload: {len(starts)} output start lines for {total} SDSs sent")
        begin = float(starts[0][0])
        end = float(starts[workload - 1][0]) - int(starts[workload - 1][1]) * period

    # Move both ends a quarter period off the clock edges
    begin += period / 4
    end += period / 4
    if end - begin < 100 * period:
        raise CheckError(f"{run}: window {begin:.1f} to {end:.1f} ns is under 100 cycles")
    return begin, end


NET = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")


def read_saif(path):
    bits = {}
    scope = []
    blocks = []
    duration = None
    timescale = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            match = NET.match(text)
            if match:
                name = ".".join(scope + [match.group(1).replace("\\", "")])
                bits[name] = (int(match.group(3)), int(match.group(7)))
            elif text.startswith("(INSTANCE "):
                scope.append(text.split()[1])
                blocks.append("instance")
            elif text == "(NET":
                blocks.append("net")
            elif text == ")":
                if blocks and blocks.pop() == "instance":
                    scope.pop()
            elif text.startswith("(DURATION "):
                duration = int(text[10:-1])
            elif text.startswith("(TIMESCALE "):
                timescale = text[11:-1]
            elif text.startswith("//") or text.startswith("(SAIF") or text.startswith("(DIRECTION") \
                    or text.startswith("(PROGRAM_NAME") or text.startswith("(DIVIDER") or text == "":
                pass
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {text[:80]}")
    if timescale != "1ps" or not duration or blocks:
        raise CheckError(f"{path}: timescale {timescale}, duration {duration}, unbalanced {len(blocks)}")
    return duration, bits


# Trace to the start and to the end of the window and take the difference
def window_activity(binary, run, period, window, full_lines, path):
    begin, end = window
    traces = {}
    for side, stop in (("start", begin), ("end", end)):
        trace = os.path.join(SCRATCH, f"{run}.{side}.saif")
        log = os.path.join(SCRATCH, f"{run}.{side}.log")
        if os.path.exists(trace):
            os.remove(trace)
        lines = simulate(binary, run, period, log, trace, stop)
        if not any(line.startswith("POWER STOP") for line in lines):
            raise CheckError(f"{run}: the traced run did not stop at {stop:.1f} ns, see {log}")
        if notes_before(lines, stop) != notes_before(full_lines, stop):
            raise CheckError(f"{run}: the traced run differs from the full run before {stop:.1f} ns, see {log}")
        traces[side] = read_saif(trace)

    (start_duration, start_bits), (end_duration, end_bits) = traces["start"], traces["end"]
    if set(start_bits) != set(end_bits):
        raise CheckError(f"{run}: the two traces hold different signals")
    duration = end_duration - start_duration
    seconds = duration * 1e-12
    count = 0
    with open(path, "w") as file:
        for name, (high, toggles) in end_bits.items():
            if not name.startswith(DUT_SCOPE):
                continue
            high -= start_bits[name][0]
            toggles -= start_bits[name][1]
            if high < 0 or toggles < 0 or high > duration:
                raise CheckError(f"{run}: {name} has negative activity in the window")
            file.write(f"{name[len(DUT_SCOPE):]} {toggles / seconds:.6e} {high / duration:.6f}\n")
            count += 1
    return count


# OpenSTA propagates activity only from roots and registers, and the SRAM is
# neither, so its read data would stay without activity. Drop its clock to
# dout arcs in a copy of its Liberty, which makes dout a root that takes the
# simulated activity. The arcs' output slews are under 16 ps, about a root's.
def sram_liberty_without_read_arcs():
    with open(SRAM_LIBERTY) as file:
        text = file.read()
    pieces = []
    position = 0
    removed = 0
    for match in re.finditer(r"pin\(dout[01]\[31:0\]\)\{\s*timing\(\)\{", text):
        start = match.start() + match.group(0).index("timing")
        depth = 0
        for end in range(start, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        if depth != 0 or 'related_pin : "clk' not in text[start:end]:
            raise CheckError(f"{SRAM_LIBERTY}: unexpected dout timing group")
        pieces.append(text[position:start])
        position = end + 1
        removed += 1
    if removed != 2:
        raise CheckError(f"{SRAM_LIBERTY}: found {removed} dout timing groups, expected 2")
    pieces.append(text[position:])
    path = os.path.join(SCRATCH, os.path.basename(SRAM_LIBERTY))
    with open(path, "w") as file:
        file.write("/* Copy without the clock to dout arcs, for activity propagation */\n" + "".join(pieces))
    return path


def parasitics_command(odb):
    spef = os.path.splitext(odb)[0] + ".spef"
    if os.path.basename(odb).startswith("6_") and os.path.exists(spef):
        return f"read_spef {spef}", f"extracted ({os.path.basename(spef)})"
    require(LAYER_RC, "layer RC")
    return f"source {LAYER_RC}\nestimate_parasitics -placement", "estimated from placement"


def measure_power(run, odb, activity, parasitics, sram_liberty):
    tree = os.path.basename(odb).startswith(TREE_STAGES)
    values = {
        "cell_liberty": CELL_LIBERTY,
        "sram_liberty": sram_liberty,
        "odb": odb,
        "tree": "set ::clock_tree_built 1" if tree else "",
        "sdc": SDC,
        "propagate": "set_propagated_clock [all_clocks]" if tree else "",
        "parasitics": parasitics,
        "activity": activity,
        "unmatched": os.path.join(SCRATCH, f"{run}.unmatched.txt"),
        "defaults": os.path.join(SCRATCH, f"{run}.default_pins.txt"),
        "sram": SRAM,
    }
    script = os.path.join(SCRATCH, f"{run}.power.tcl")
    with open(script, "w") as file:
        file.write(POWER_TCL % values)
    log = os.path.join(SCRATCH, f"{run}.power.log")
    environment = dict(os.environ)
    environment.pop("RSD_SCAN_ENABLE_FREE", None)
    with open(log, "w") as file:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                cwd=SCRATCH, stdout=file, stderr=subprocess.STDOUT, env=environment, timeout=3600)
    with open(log) as file:
        lines = file.read().splitlines()
    errors = [line for line in lines if re.search(r"\[ERROR|^Error|^ERROR", line)]
    if result.returncode != 0 or errors or "POWER done" not in lines:
        raise CheckError(f"{run}: openroad failed ({result.returncode}): {errors[:1]}, see {log}")
    return parse_power(run, lines, log)


def parse_power(run, lines, log):
    found = {"origin": {}, "unit": {}, "sram": {}}
    for line in lines:
        if not line.startswith("POWER "):
            continue
        fields = line.split()
        try:
            if fields[1] in ("origin", "unit"):
                found[fields[1]][fields[2]] = float(fields[3])
            elif fields[1] == "sram":
                found["sram"][fields[2]] = [float(value) for value in fields[3:7]]
            elif fields[1] == "design":
                found["design"] = [float(value) for value in fields[2:26]]
            elif fields[1] == "named_nets":
                found["named_nets"] = [int(fields[2]), float(fields[3]), float(fields[4])]
            elif fields[1] in ("registers", "kit_cells", "ports", "ties", "floating", "annotated"):
                found[fields[1]] = [int(value) for value in fields[2:]]
            elif fields[1] != "done":
                raise ValueError(fields[1])
        except (ValueError, IndexError):
            raise CheckError(f"{run}: unparsed line in {log}: {line}")
    for key in ("design", "registers", "kit_cells", "ports", "ties", "floating", "annotated", "named_nets"):
        if key not in found:
            raise CheckError(f"{run}: no {key} line in {log}")
    if len(found["design"]) != 24 or len(found["sram"]) != 8 or not found["unit"] or not found["origin"]:
        raise CheckError(f"{run}: incomplete power report in {log}")
    return found


def summarize(report, run, result):
    design = result["design"]
    total, sequential, combinational, clock, macro = (design[i + 3] for i in (0, 4, 8, 12, 16))
    sram = sum(values[3] for values in result["sram"].values())
    cells = total - sram
    unit_sum = sum(result["unit"].values())

    # Check that the macro group is the SRAMs and that the units add up
    mismatch = abs(unit_sum - cells) / cells * 100 if cells else 100.0
    report.figure(f"{run}: unit sum against total less SRAMs", f"{mismatch:.3f}%", f"{MAX_SUM_MISMATCH_PCT}%",
                  mismatch <= MAX_SUM_MISMATCH_PCT and abs(macro - sram) <= 1e-3 * max(macro, 1e-9))

    registers, matched = result["registers"]
    match_pct = 100.0 * matched / registers if registers else 0.0
    report.figure(f"{run}: registers with simulated activity", f"{matched} of {registers} ({match_pct:.2f}%)",
                  f"{MIN_REGISTER_MATCH_PCT}%", match_pct >= MIN_REGISTER_MATCH_PCT)
    kit_cells, kit_pins, kit_matched = result["kit_cells"]
    report.figure(f"{run}: clock gate and SRAM outputs with simulated activity",
                  f"{kit_matched} of {kit_pins} on {kit_cells} cells", "all", kit_pins and kit_matched == kit_pins)
    ports, ports_matched = result["ports"]
    report.figure(f"{run}: input ports with simulated activity", f"{ports_matched} of {ports}", "all",
                  ports and ports_matched == ports)

    # Pins set here show as user; ports are not among the pins counted
    origins = {name: int(count) for name, count in result["origin"].items()}
    pins = sum(origins.values())
    simulated = result["annotated"][0] - ports_matched
    held = result["ties"][0] + result["floating"][0]
    if origins.get("user", 0) != simulated + held:
        report.figure(f"{run}: pins annotated", f"{origins.get('user', 0)} found, {simulated + held} set",
                      passed=False)
    default = origins.get("input", 0) + origins.get("global", 0) + origins.get("unknown", 0)
    default_pct = 100.0 * default / pins if pins else 100.0
    report.progress(f"{run}: of {pins} cell pins, {simulated} from simulation, {held} held constant "
                    f"(ties, unconnected), {origins.get('propagated', 0)} propagated, "
                    f"{origins.get('clock', 0)} clock, {origins.get('constant', 0)} constant")
    named, simulated_sum, propagated_sum = result["named_nets"]
    if named and simulated_sum > 0:
        report.progress(f"{run}: on {named} combinational nets that keep RTL names, propagation alone gives "
                        f"{100.0 * propagated_sum / simulated_sum:.0f}% of the simulated activity; "
                        f"their drivers take the simulated activity")
    report.figure(f"{run}: pins at the default activity or none", f"{default} ({default_pct:.2f}%)",
                  f"{MAX_DEFAULT_PIN_PCT}%", default_pct <= MAX_DEFAULT_PIN_PCT)

    report.progress(f"{run}: standard cells {cells * 1e3:.3f} mW (sequential {sequential * 1e3:.3f}, "
                    f"combinational {combinational * 1e3:.3f}, clock {clock * 1e3:.3f}); "
                    f"SRAMs {sram * 1e3:.3f} mW, excluded")
    units = sorted(result["unit"].items(), key=lambda item: -item[1])
    report.progress(f"{run}: by unit (mW): " + ", ".join(f"{name} {value * 1e3:.3f}" for name, value in units))
    return cells, combinational


def main():
    parser = argparse.ArgumentParser(description="Idle against full-load standard-cell power")
    parser.add_argument("--odb", help="placed or routed database (default: newest of "
                        + ", ".join(FINAL_STAGES) + ")")
    parser.add_argument("--idle-run", default="idle", choices=RUNS,
                        help="bench run whose window gives the idle activity (workload checks the check)")
    arguments = parser.parse_args()

    report = Report()
    try:
        odb = os.path.abspath(arguments.odb) if arguments.odb else newest_database()
        for path, what in ((odb, "database"), (CELL_LIBERTY, "cell Liberty"), (SRAM_LIBERTY, "SRAM Liberty"),
                           (SDC, "SDC"), (WRAPPER, "bench wrapper"), (SRAM_VERILOG, "SRAM model"),
                           (CELL_VERILOG, "cell models")):
            require(path, what)
        os.makedirs(SCRATCH, exist_ok=True)
        rtl, bench, period = bench_sources()
        parasitics, parasitics_name = parasitics_command(odb)
        sram_liberty = sram_liberty_without_read_arcs()
        tree = os.path.basename(odb).startswith(TREE_STAGES)
        report.progress(f"database {os.path.relpath(odb, ROOT)} ({'clock tree' if tree else 'ideal clocks'}), "
                        f"Liberty {CORNER} for cells and SRAM, parasitics {parasitics_name}")
        if arguments.idle_run != "idle":
            report.note(f"idle activity taken from the {arguments.idle_run} run: this must fail")

        binary = build_bench(report, rtl, bench)

        # Run the bench in full to find the windows
        with concurrent.futures.ThreadPoolExecutor(THREADS) as pool:
            full = {run: pool.submit(simulate, binary, run, period, os.path.join(SCRATCH, f"{run}.full.log"))
                    for run in RUNS}
            full = {run: job.result() for run, job in full.items()}
        windows = {}
        for run in RUNS:
            windows[run] = find_window(run, full[run], period)
            begin, end = windows[run]
            report.progress(f"{run}: bench passes; window {begin:.1f} to {end:.1f} ns "
                            f"({(end - begin) / period:.0f} cycles)")

        # Trace each window
        activity = {run: os.path.join(SCRATCH, f"{run}.activity.txt") for run in RUNS}
        with concurrent.futures.ThreadPoolExecutor(2) as pool:
            jobs = {run: pool.submit(window_activity, binary, run, period, windows[run], full[run], activity[run])
                    for run in RUNS}
            for run, job in jobs.items():
                report.progress(f"{run}: {job.result()} RTL bits traced over the window")

        # Measure power under each run's activity
        sources = {"idle": activity[arguments.idle_run], "workload": activity["workload"]}
        report.progress("annotating and measuring power in openroad (about 2 minutes)")
        with concurrent.futures.ThreadPoolExecutor(2) as pool:
            jobs = {run: pool.submit(measure_power, run, odb, sources[run], parasitics, sram_liberty) for run in RUNS}
            results = {run: job.result() for run, job in jobs.items()}
    except (CheckError, OSError, subprocess.TimeoutExpired, json.JSONDecodeError, KeyError) as error:
        print(f"idle_power: error: {error}", flush=True)
        print("idle_power: FAIL", flush=True)
        return 2

    power = {}
    combinational = {}
    for run in RUNS:
        power[run], combinational[run] = summarize(report, run, results[run])
    ratio = 100.0 * power["idle"] / power["workload"] if power["workload"] > 0 else float("inf")
    report.figure("idle standard-cell power (estimate)", f"{power['idle'] * 1e3:.3f} mW")
    report.figure("full-load standard-cell power (estimate)", f"{power['workload'] * 1e3:.3f} mW")
    report.figure("idle against full load (estimate)", f"{ratio:.1f}%", f"{MAX_RATIO_PCT}%",
                  ratio <= MAX_RATIO_PCT)
    # Propagation overstates combinational activity most, so show the ratio without it
    floor = power["workload"] - combinational["workload"]
    bound = 100.0 * power["idle"] / floor if floor > 0 else float("inf")
    report.note(f"idle against full load without full-load combinational power: {bound:.1f}%")
    report.note("the figures are estimates: register activity comes from the RTL and is propagated through the "
                f"netlist without glitches, and all cells are at {CORNER} because the SRAM has only a typical model")
    print(f"idle_power: {'PASS' if not report.failed else 'FAIL'}", flush=True)
    return 0 if not report.failed else 1


if __name__ == "__main__":
    sys.exit(main())
