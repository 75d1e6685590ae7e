# Utilization of the rsd block
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build/flow/results/sky130hd/rsd/base")
PLANNED_PCT = 45.0
FLOORPLAN_TOLERANCE_PCT = 0.5
# No ceiling is specified for the routed block. 70% leaves the router its
# usual margin and stands until a limit is set.
MAX_ROUTED_PCT = 70.0
PHYSICAL_CELLS = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|tap_|fill|decap)")
MODE_SELECT_WINDOW = 200.0
DEFAULT_DATABASES = {"floorplan": "2_floorplan.odb", "placed": "3_place.odb", "routed": "6_final.odb"}


class Report:
    def __init__(self):
        self.failed = []

    def figure(self, name, value, limit=None, passed=True):
        state = "ok" if passed else "FAIL"
        bound = f" (limit {limit})" if limit is not None else ""
        print(f"utilization: {name}: {value}{bound} {state}", flush=True)
        if not passed:
            self.failed.append(name)

    def note(self, text):
        print(f"utilization: note: {text}", flush=True)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def synthesized_area(path):
    match = re.search(r"Chip area for top module '\\?rsd':\s*([\d.]+)", open(path).read())
    return float(match.group(1)) if match else None


def clipped(box, core):
    width = min(box[2], core[2]) - max(box[0], core[0])
    height = min(box[3], core[3]) - max(box[1], core[1])
    return width * height if width > 0 and height > 0 else 0.0


def unrouted_nets(block):
    unrouted, signal = [], 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or len(net.getITerms()) + len(net.getBTerms()) < 2:
            continue
        signal += 1
        if net.getWire() is None:
            unrouted.append(net.getName())
    return unrouted, signal


def check(arguments):
    import openroad

    report = Report()
    settings = read_settings(arguments.config)
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(arguments.odb)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    box = block.getCoreArea()
    core = [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    halo_x, halo_y = (float(value) for value in settings["RSD_MACRO_HALO"].split())
    print(f"utilization: {arguments.odb} as the {arguments.stage} database", flush=True)

    # Sum cells and macros
    cell_area = macro_area = macro_halo_area = physical_area = 0.0
    cells = macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += 1
            macro_area += area
            bbox = inst.getBBox()
            outline = [bbox.xMin() / dbu - halo_x, bbox.yMin() / dbu - halo_y, bbox.xMax() / dbu + halo_x, bbox.yMax() / dbu + halo_y]
            macro_halo_area += clipped(outline, core)
        elif PHYSICAL_CELLS.match(master.getName()) or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            physical_area += area
        else:
            cells += 1
            cell_area += area
    report.figure("core_um2", f"{core_area:.0f}")
    report.figure("macros", macros, 8, macros == 8)
    report.figure("macro_area_um2", f"{macro_area:.0f}")
    report.figure("cells", cells, None, cells > 0)
    report.figure("cell_area_um2", f"{cell_area:.0f}")
    report.figure("taps_fill_decap_area_um2", f"{physical_area:.0f}")

    # Report the figure outside the macros and their halos
    free_area = core_area - macro_halo_area
    report.figure("cells_over_core_outside_halos_pct", f"{100 * cell_area / free_area:.1f}")

    # Judge cells and macros over the core
    utilization = 100 * (cell_area + macro_area) / core_area
    if arguments.stage == "floorplan":
        report.figure("utilization_of_database_pct", f"{utilization:.2f}")
        synthesized = synthesized_area(arguments.synth_stat) if os.path.exists(arguments.synth_stat) else None
        if synthesized is None:
            report.figure("utilization_pct", f"no synthesized area in {arguments.synth_stat}", PLANNED_PCT, False)
        else:
            planned = 100 * synthesized / core_area
            report.figure("synthesized_area_um2", f"{synthesized:.0f}")
            report.figure("utilization_pct", f"{planned:.2f}", f"{PLANNED_PCT} +- {FLOORPLAN_TOLERANCE_PCT}",
                          abs(planned - PLANNED_PCT) <= FLOORPLAN_TOLERANCE_PCT)
            report.note(f"the database holds {utilization - planned:+.2f} points more than synthesis, mostly the scan flops that replace plain flops after the core is sized")
    else:
        limit = arguments.max_pct
        report.figure("utilization_pct", f"{utilization:.2f}", limit, utilization <= limit)

    # Report the free room around the column mode select, where the ECO's
    # failure check changes
    if arguments.stage != "floorplan":
        selects = [inst for inst in block.getInsts() if inst.getName().startswith("u_column_control/erasure_mode")]
        if not selects:
            report.figure("mode_select_flops", 0, "at least 1", False)
        else:
            center_x = sum(inst.getLocation()[0] for inst in selects) / len(selects) / dbu
            center_y = sum(inst.getLocation()[1] for inst in selects) / len(selects) / dbu
            half = MODE_SELECT_WINDOW / 2
            window_area = 0.0
            for inst in block.getInsts():
                master = inst.getMaster()
                if master.isBlock() or PHYSICAL_CELLS.match(master.getName()):
                    continue
                x, y = (value / dbu for value in inst.getLocation())
                if abs(x - center_x) < half and abs(y - center_y) < half:
                    window_area += master.getWidth() * master.getHeight() / dbu / dbu
            report.figure("mode_select_window", f"{MODE_SELECT_WINDOW:.0f} um square at ({center_x:.0f}, {center_y:.0f})")
            report.figure("mode_select_cells_pct", f"{100 * window_area / MODE_SELECT_WINDOW ** 2:.1f}")

    # Require wires in a routed database
    if arguments.stage == "routed":
        unrouted, signal = unrouted_nets(block)
        report.figure("routed_signal_nets", f"{signal - len(unrouted)} of {signal}", "all", signal > 0 and not unrouted)
        for name in unrouted[:5]:
            report.note(f"{name} has no wire")

    if report.failed:
        print(f"utilization: FAIL: {', '.join(report.failed)}")
        return 1
    print("utilization: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", choices=sorted(DEFAULT_DATABASES), required=True)
    parser.add_argument("--odb")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow/config.mk"))
    parser.add_argument("--synth-stat", default=os.path.join(ROOT, "build/flow/reports/sky130hd/rsd/base/synth_stat.txt"))
    parser.add_argument("--max-pct", type=float, default=MAX_ROUTED_PCT)
    arguments = parser.parse_args()
    arguments.odb = arguments.odb or os.path.join(RESULTS, DEFAULT_DATABASES[arguments.stage])
    for path in (arguments.config, arguments.odb):
        if not os.path.exists(path):
            print(f"utilization: cannot run: {path} is missing")
            print("utilization: FAIL")
            return 2
    try:
        import openroad  # noqa: F401
    except ImportError:
        # openroad -python exits 0 whatever the script returns: read the verdict line
        command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        try:
            run = subprocess.run(command, timeout=1800, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace")
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"utilization: cannot run openroad: {error}")
            print("utilization: FAIL")
            return 2
        output = "\n".join(line for line in run.stdout.splitlines() if "ORD-0039" not in line)
        print(output)
        verdict = re.findall(r"^utilization: (PASS|FAIL)", output, re.M)
        if not verdict or not output.rstrip().splitlines()[-1].startswith("utilization: "):
            print("utilization: cannot run: openroad gave no verdict")
            print("utilization: FAIL")
            return 2
        if re.search(r"^utilization: cannot run", output, re.M):
            return 2
        return 0 if verdict[-1] == "PASS" else 1
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
