# Hand-off views check
import argparse
import os
import re
import subprocess
import sys

FLOW = os.path.dirname(os.path.abspath(__file__))
CORNERS = {
    "ss_100C_1v60": (100.0, 1.60),
    "tt_025C_1v80": (25.0, 1.80),
    "ff_n40C_1v95": (-40.0, 1.95),
}
SLOW_TO_FAST = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
FILES = ["rsd.gds", "rsd.lef", "rsd_pins.txt", "rsd.v", "rsd_power.v", "rsd_func.sdc", "rsd_shift.sdc"] + \
    [f"rsd_{corner}.{kind}" for corner in SLOW_TO_FAST for kind in ("lib", "spef")]
INSTANCE = re.compile(r"^\s*(?!module\s)([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)


class CannotRun(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, passed, text):
        print(f"handoff_check: {name}: {text} {'ok' if passed else 'FAIL'}", flush=True)
        if not passed:
            self.failed.append(name)


def run(command, environment, log):
    print(f"handoff_check: running {' '.join(command[:1] + command[-1:])}", flush=True)
    try:
        result = subprocess.run(command, env=os.environ | environment, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"{command[0]}: {error}")
    with open(log, "w") as stream:
        stream.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CannotRun(f"{command[0]} exited with {result.returncode}, see {log}")
    return result.stdout + result.stderr


def names(text):
    return [re.sub(r"[{}\\]", "", word) for word in text.split()]


def facts(text):
    found = {}
    for line in text.splitlines():
        if line.startswith("CHECK "):
            key, _, value = line[6:].partition(" ")
            found.setdefault(key, []).append(value)
    return found


def undated(path):
    with open(path, "rb") as stream:
        return re.sub(rb"^\*DATE .*$", b"", stream.read(), count=1, flags=re.M)


def liberty_arcs(path):
    """{(pin, related pin, timing type, table): first value} and the nominal temperature and voltage."""
    text = open(path).read()
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    arcs = {}
    for pin, body in re.findall(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        for timing in re.findall(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            for table, values in re.findall(r'(cell_rise|cell_fall)\([^)]*\)\s*\{.*?values\("([^"]+)"\)', timing, re.S):
                key = (pin, related.group(1) if related else "", kind.group(1) if kind else "", table)
                arcs[key] = float(values.split(",")[0])
    return arcs, (float(temperature.group(1)) if temperature else None, float(voltage.group(1)) if voltage else None)


def check(arguments, report):
    folder = arguments.dir
    work = os.path.join(folder, "work")
    os.makedirs(work, exist_ok=True)

    # Files present
    missing = [name for name in FILES if not os.path.isfile(os.path.join(folder, name)) or os.path.getsize(os.path.join(folder, name)) == 0]
    report.item("files", not missing, f"{len(FILES) - len(missing)} of {len(FILES)} present" + (f", missing {' '.join(missing)}" if missing else ""))
    if missing:
        raise CannotRun("views missing")

    # Abstract and Liberty against the database
    text = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(FLOW, "handoff_check_layout.tcl")],
               {"HANDOFF_OUT": folder, "HANDOFF_ODB": arguments.odb, "HANDOFF_CORNERS": " ".join(SLOW_TO_FAST)},
               os.path.join(work, "check_layout.log"))
    found = facts(text)
    for key in ("instances", "without_signal_pins", "ports", "die_um", "lef_master"):
        if key not in found:
            raise CannotRun(f"no {key} line in {work}/check_layout.log")
    ports = names(found["ports"][0])
    die = [float(value) for value in found["die_um"][0].split()]
    master = found["lef_master"][0].split()
    report.item("lef", master[0] == "BLOCK" and [float(value) for value in master[1:]] == die,
                f"abstract reads as {' '.join(master)}, die {die[0]} x {die[1]} um")
    lef_pins = names(found.get("lef_pins", [""])[0])
    report.item("lef_pins", lef_pins == sorted(ports), f"{len(lef_pins)} signal pins against {len(ports)} ports in the database")
    report.item("lef_supplies", found.get("lef_supplies") == ["VDD VSS"], f"supply pins {found.get('lef_supplies')}")

    buses = {port.split("[")[0] for port in ports if "[" in port}
    for corner in SLOW_TO_FAST:
        errors = [line for line in found.get("liberty_error", []) if line.startswith(corner)]
        pins = [line for line in found.get("liberty_pins", []) if line.startswith(corner + " ")]
        if errors or not pins:
            report.item(f"liberty_reads/{corner}", False, errors[0] if errors else "no cell rsd in the library")
            continue
        pins = set(names(pins[0])[1:])
        unknown = pins - set(ports) - buses - {"VDD", "VSS"}
        absent = set(ports) - pins
        report.item(f"liberty_reads/{corner}", not unknown and not absent,
                    f"OpenSTA reads cell rsd with {len(pins & set(ports))} of {len(ports)} ports"
                    + (f", absent {sorted(absent)[:4]}" if absent else "") + (f", unknown {sorted(unknown)[:4]}" if unknown else ""))

    # Corner of each model
    arcs = {}
    for corner in SLOW_TO_FAST:
        arcs[corner], nominal = liberty_arcs(os.path.join(folder, f"rsd_{corner}.lib"))
        report.item(f"liberty_corner/{corner}", nominal == CORNERS[corner],
                    f"nominal {nominal[0]} C, {nominal[1]} V, against {CORNERS[corner][0]} C, {CORNERS[corner][1]} V")

    # Clock-to-output and clock tree, slow over typical over fast
    keys = set(arcs[SLOW_TO_FAST[0]])
    same = all(set(arcs[corner]) == keys for corner in SLOW_TO_FAST)
    report.item("liberty_arcs", same and keys, f"{len(keys)} delay tables at the slow corner, the same at every corner: {same}")
    for kind, label in (("rising_edge", "clock_to_output"), ("max_clock_tree_path", "clock_tree_max"), ("min_clock_tree_path", "clock_tree_min")):
        chosen = sorted(key for key in keys if key[2] == kind and all(key in arcs[corner] for corner in SLOW_TO_FAST))
        ordered = [key for key in chosen if arcs["ss_100C_1v60"][key] > arcs["tt_025C_1v80"][key] > arcs["ff_n40C_1v95"][key]]
        clocks = sorted({key[1] or key[0] for key in chosen})
        worst = {corner: max((arcs[corner][key] for key in chosen), default=0.0) for corner in SLOW_TO_FAST}
        text = (f"{len(ordered)} of {len(chosen)} tables ({', '.join(clocks)}) slow > typical > fast; largest "
                + ", ".join(f"{worst[corner]:.3f}" for corner in SLOW_TO_FAST) + " ns")
        report.item(label, chosen and len(ordered) == len(chosen), text)
        for key in [key for key in chosen if key not in ordered][:5]:
            print(f"handoff_check:   {'/'.join(key)}: " + ", ".join(f"{corner} {arcs[corner][key]:.3f}" for corner in SLOW_TO_FAST), flush=True)

    # Netlists
    total = int(found["instances"][0])
    supply_only = int(found["without_signal_pins"][0])
    plain = len(INSTANCE.findall(open(os.path.join(folder, "rsd.v")).read()))
    report.item("netlist_cells", plain == total - supply_only,
                f"rsd.v has {plain} instances, the database {total} less {supply_only} without signal pins")
    powered_text = open(os.path.join(folder, "rsd_power.v")).read()
    powered = len(INSTANCE.findall(powered_text))
    supplies = len(re.findall(r"\.(VPWR|vccd1)\(VDD\)", powered_text))
    report.item("power_netlist_cells", powered == total and supplies == total,
                f"rsd_power.v has {powered} instances and {supplies} supply connections, the database {total} instances")

    # Netlist linked, and parasitics on it
    text = run(["sta", "-no_init", "-no_splash", "-exit", os.path.join(FLOW, "handoff_check_netlist.tcl")],
               {"HANDOFF_OUT": folder, "HANDOFF_LIBS": f"{arguments.cell_lib} {arguments.sram_lib}",
                "HANDOFF_CORNERS": " ".join(SLOW_TO_FAST)},
               os.path.join(work, "check_netlist.log"))
    found = facts(text)
    linked = int(found.get("netlist_cells", ["-1"])[0])
    report.item("netlist_links", linked == plain, f"OpenSTA links rsd.v with {linked} cells")
    sections = re.split(r"^CHECK spef (\S+)$", text, flags=re.M)
    read = dict(zip(sections[1::2], sections[2::2]))
    unannotated = {}
    for corner in SLOW_TO_FAST:
        section = read.get(corner, "")
        whole = re.search(r"Found (\d+) unannotated drivers", section)
        partial = re.search(r"Found (\d+) partially unannotated drivers", section)
        lost = len(re.findall(r"Warning \d+: .*not found", section))
        if "spef_error" in section or not whole or not partial:
            report.item(f"spef_reads/{corner}", False, "read_spef failed or printed no annotation report")
            continue
        unannotated[corner] = int(whole.group(1))
        report.item(f"spef_reads/{corner}", int(partial.group(1)) == 0 and lost == 0,
                    f"{partial.group(1)} partially annotated drivers, {lost} names not found, "
                    f"{whole.group(1)} drivers without wires")
    report.item("spef_corners_alike", len(set(unannotated.values())) == 1 and len(unannotated) == len(SLOW_TO_FAST),
                f"drivers without wires by corner {unannotated}")

    # Parasitics against sign-off's own extraction, where that run exists
    for corner in SLOW_TO_FAST:
        theirs = os.path.join(arguments.signoff_parasitics or "", f"{corner}.spef")
        if not arguments.signoff_parasitics or not os.path.isfile(theirs):
            print(f"handoff_check: note: no sign-off SPEF {theirs} to compare with", flush=True)
            continue
        ours = os.path.join(folder, f"rsd_{corner}.spef")
        same = undated(ours) == undated(theirs)
        report.item(f"spef_as_signoff/{corner}", same, f"{'same as' if same else 'differs from'} {theirs} but for *DATE")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--cell-lib", required=True)
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--signoff-parasitics")
    arguments = parser.parse_args()
    report = Report()
    print(f"handoff_check: {arguments.dir} against {arguments.odb}", flush=True)
    try:
        for path in (arguments.odb, arguments.cell_lib, arguments.sram_lib):
            if not os.path.isfile(path):
                raise CannotRun(f"no file {path}")
        check(arguments, report)
    except CannotRun as error:
        print(f"handoff_check: cannot run: {error}", flush=True)
        print("FAIL handoff_check (could not run)", flush=True)
        return 2
    if report.failed:
        print(f"FAIL handoff_check: {', '.join(report.failed)}", flush=True)
        return 1
    print("PASS handoff_check", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
