# Placed cell count of the rsd block
import argparse
import collections
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build/flow/results/sky130hd/rsd/base")

# Size from the plan's unit counts at five column lanes, in place of the
# specification's estimate of 36,000 at eight lanes
PLANNED_CELLS = 57500

# Hold placed cells to the specification's ceiling on cells
with open(os.path.join(ROOT, "signoff/rsd.limits.toml"), "rb") as handle:
    MAX_CELLS = int(tomllib.load(handle)["cells"])
PHYSICAL_CELLS = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|tap_|fill|decap)")


class Report:
    def __init__(self):
        self.failed = []

    def figure(self, name, value, limit=None, passed=True):
        state = "ok" if passed else "FAIL"
        bound = f" (limit {limit})" if limit is not None else ""
        print(f"cell_count: {name}: {value}{bound} {state}", flush=True)
        if not passed:
            self.failed.append(name)

    def note(self, text):
        print(f"cell_count: note: {text}", flush=True)


def check(arguments):
    import openroad

    report = Report()
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(arguments.odb)
    block = design.getBlock()
    print(f"cell_count: {arguments.odb}", flush=True)

    # Sort the instances
    excluded = collections.Counter()
    kinds = collections.Counter()
    cells = unplaced = diodes = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            excluded["macros"] += 1
            continue
        physical = PHYSICAL_CELLS.match(name)
        if physical or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            excluded[physical.group(1).rstrip("_") if physical else master.getType().lower()] += 1
            continue
        cells += 1
        unplaced += not inst.isPlaced()
        diodes += master.getType() == "CORE_ANTENNACELL" or "diode" in name
        kinds[re.sub(r"^sky130_fd_sc_hd__|_\d+$", "", name)] += 1
    for kind, count in sorted(excluded.items()):
        report.figure(f"excluded_{kind}", count)
    report.figure("antenna_diodes_counted", diodes)
    report.figure("largest_kinds", ", ".join(f"{kind} {count}" for kind, count in kinds.most_common(6)))

    # Judge the count of placed cells
    report.figure("unplaced_cells", unplaced, 0, unplaced == 0)
    report.figure("planned_cells", PLANNED_CELLS)
    report.figure("ratio_to_planned", f"{cells / PLANNED_CELLS:.3f}")
    report.figure("cells", cells, arguments.max_cells, 0 < cells <= arguments.max_cells)

    if report.failed:
        print(f"cell_count: FAIL: {', '.join(report.failed)}")
        return 1
    print("cell_count: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=os.path.join(RESULTS, "3_place.odb"))
    parser.add_argument("--max-cells", type=int, default=MAX_CELLS)
    arguments = parser.parse_args()
    if not os.path.exists(arguments.odb):
        print(f"cell_count: cannot run: {arguments.odb} is missing")
        print("cell_count: FAIL")
        return 2
    try:
        import openroad  # noqa: F401
    except ImportError:
        # openroad -python exits 0 whatever the script returns: read the verdict line
        command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        try:
            run = subprocess.run(command, timeout=1800, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace")
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"cell_count: cannot run openroad: {error}")
            print("cell_count: FAIL")
            return 2
        output = "\n".join(line for line in run.stdout.splitlines() if "ORD-0039" not in line)
        print(output)
        verdict = re.findall(r"^cell_count: (PASS|FAIL)", output, re.M)
        if not verdict or not output.rstrip().splitlines()[-1].startswith("cell_count: "):
            print("cell_count: cannot run: openroad gave no verdict")
            print("cell_count: FAIL")
            return 2
        if re.search(r"^cell_count: cannot run", output, re.M):
            return 2
        return 0 if verdict[-1] == "PASS" else 1
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
