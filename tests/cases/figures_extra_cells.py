# Extra cell cases for utilization.py and cell_count.py
import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RESULTS = os.path.join(ROOT, "build/flow/results/sky130hd/rsd/base")
MACRO_WIDTH = 683.1
MACRO_HEIGHT = 416.54

ADD = """
import sys
import odb
import openroad

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(sys.argv[1])
blocks, physical = int(sys.argv[3]), int(sys.argv[4])
database = tech.getDB()
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
row_height = 2.72

# Fill macro-sized areas with buffers, stacked north from the core's corner
buffer = database.findMaster("sky130_fd_sc_hd__buf_16")
step = buffer.getWidth()
added = 0
for number in range(blocks):
    for row in range(int(%(height)f / row_height)):
        y = core.yMin() + int((number * %(height)f + row * row_height) * dbu)
        for column in range(int(%(width)f * dbu) // step):
            inst = odb.dbInst_create(block, buffer, f"figure_extra_{added}")
            inst.setLocation(core.xMin() + column * step, y)
            inst.setPlacementStatus("PLACED")
            added += 1
area = added * buffer.getWidth() * buffer.getHeight() / dbu / dbu

# Add decap and fill, which no figure counts
for name in ("sky130_fd_sc_hd__decap_12", "sky130_fd_sc_hd__fill_8"):
    master = database.findMaster(name)
    for number in range(physical):
        inst = odb.dbInst_create(block, master, f"figure_{name.split('__')[-1]}_{number}")
        inst.setLocation(core.xMin(), core.yMin())
        inst.setPlacementStatus("PLACED")

design.writeDb(sys.argv[2])
print(f"added {added} cells of {area:.0f} um2, {physical} decap, {physical} fill")
"""


def run(command):
    print(f"extra_cells: running {' '.join(os.path.relpath(part, ROOT) if part.startswith(ROOT) else part for part in command)}", flush=True)
    done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace")
    print(done.stdout, end="")
    return done


def figure(output, script, name):
    found = re.findall(rf"^{script}: {name}: ([\d.]+)", output, re.M)
    return float(found[-1]) if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=os.path.join(RESULTS, "3_place.odb"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/figures/cases/extra_cells.odb"))
    parser.add_argument("--synth-stat", default=os.path.join(ROOT, "build/flow/reports/sky130hd/rsd/base/synth_stat.txt"))
    parser.add_argument("--blocks", type=int, default=6)
    parser.add_argument("--physical", type=int, default=1000)
    arguments = parser.parse_args()
    for path in (arguments.odb, arguments.synth_stat):
        if not os.path.exists(path):
            print(f"extra_cells: cannot run: {path} is missing")
            return 2
    os.makedirs(os.path.dirname(arguments.out), exist_ok=True)
    python = sys.executable
    utilization = os.path.join(ROOT, "scripts/utilization.py")
    cell_count = os.path.join(ROOT, "scripts/cell_count.py")
    results = []

    # Write the placed database with extra cells
    print(f"extra_cells: writing {arguments.out} from {arguments.odb}", flush=True)
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as script:
        script.write(ADD % {"width": MACRO_WIDTH, "height": MACRO_HEIGHT})
    made = run(["openroad", "-python", "-no_splash", "-exit", script.name, arguments.odb, arguments.out, str(arguments.blocks), str(arguments.physical)])
    os.unlink(script.name)
    match = re.search(r"^added (\d+) cells", made.stdout, re.M)
    if not match or not os.path.exists(arguments.out):
        print("extra_cells: cannot run: the database was not written")
        return 2
    added = int(match.group(1))

    # Count the original and the copy
    original = run([python, cell_count, "--odb", arguments.odb, "--max-cells", "1000000"])
    copy = run([python, cell_count, "--odb", arguments.out, "--max-cells", "1000000"])
    base, counted = figure(original.stdout, "cell_count", "cells"), figure(copy.stdout, "cell_count", "cells")
    results.append(("original passes a 1,000,000 cell limit", original.returncode == 0))
    results.append((f"copy counts {added} more cells, decap and fill left out", base is not None and counted == base + added))

    # Fail the count against a small limit
    small = run([python, cell_count, "--odb", arguments.odb, "--max-cells", "1000"])
    results.append(("a 1,000 cell limit fails", small.returncode == 1 and re.search(r"^cell_count: cells: \d+ \(limit 1000\) FAIL", small.stdout, re.M)))

    # Fail utilization above the ceiling
    placed = run([python, utilization, "--stage", "placed", "--odb", arguments.out])
    results.append(("extra cells fail the utilization ceiling", placed.returncode == 1 and re.search(r"^utilization: utilization_pct: [\d.]+ \(limit [\d.]+\) FAIL", placed.stdout, re.M)))

    # Fail the floorplan against a synthesized area 10% low
    low_stat = os.path.join(os.path.dirname(arguments.out), "synth_stat_low.txt")
    text = open(arguments.synth_stat).read()
    scaled = re.sub(r"(Chip area for top module '\\?rsd':\s*)([\d.]+)", lambda found: f"{found.group(1)}{0.9 * float(found.group(2)):.4f}", text)
    open(low_stat, "w").write(scaled)
    floorplan = run([python, utilization, "--stage", "floorplan", "--synth-stat", low_stat])
    results.append(("a synthesized area 10% low fails the floorplan figure", floorplan.returncode == 1 and re.search(r"^utilization: utilization_pct: [\d.]+ \(limit 45.0 \+- [\d.]+\) FAIL", floorplan.stdout, re.M)))

    passed = sum(bool(good) for _, good in results)
    for name, good in results:
        print(f"extra_cells: {name}: {'yes' if good else 'NO'}")
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
