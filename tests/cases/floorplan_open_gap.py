# Open gap case for check_floorplan.py: the gap between macros 3 and 4 loses its blockage
import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RESULTS = os.path.join(ROOT, "build/flow/results/sky130hd/rsd/base")

# Write the DEF and print the centre of the gap between macros 3 and 4
WRITE = """
import re
import sys
import openroad

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
boxes = {}
for inst in block.getInsts():
    found = re.findall(r"\\\\?\\[(\\d+)\\\\?\\]", inst.getName())
    if inst.getMaster().isBlock() and found:
        boxes[found[-1]] = inst.getBBox()
design.writeDef(sys.argv[2])
if "3" in boxes and "4" in boxes:
    x = (boxes["3"].xMax() + boxes["4"].xMin()) // 2
    y = (boxes["3"].yMin() + boxes["3"].yMax()) // 2
    print(f"gap centre {x} {y}")
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=os.path.join(RESULTS, "3_place.odb"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/flow/cases/open_gap.def"))
    parser.add_argument("--synth-stat", default=os.path.join(ROOT, "build/flow/reports/sky130hd/rsd/base/synth_stat.txt"))
    parser.add_argument("--macro-lef", default=os.path.join(ROOT, "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"))
    arguments = parser.parse_args()
    if not os.path.exists(arguments.odb):
        print(f"open_gap: cannot run: {arguments.odb} is missing")
        return 2
    os.makedirs(os.path.dirname(arguments.out), exist_ok=True)

    # Write the placed database as a DEF
    print(f"open_gap: writing {arguments.out} from {arguments.odb}", flush=True)
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as script:
        script.write(WRITE)
    made = subprocess.run(["openroad", "-python", "-no_splash", "-exit", script.name, arguments.odb, arguments.out],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    os.unlink(script.name)
    centre = re.search(r"gap centre (\d+) (\d+)", made.stdout)
    if not centre or not os.path.exists(arguments.out):
        print(made.stdout)
        print("open_gap: cannot run: the DEF or the gap between macros 3 and 4 was not found")
        return 2
    x, y = int(centre.group(1)), int(centre.group(2))

    # Drop the soft blockage over that gap
    with open(arguments.out) as handle:
        lines = handle.readlines()
    kept, dropped = [], 0
    for line in lines:
        rect = re.match(r"\s*- PLACEMENT \+ SOFT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", line)
        if rect:
            x1, y1, x2, y2 = (int(value) for value in rect.groups())
            if x1 < x < x2 and y1 < y < y2:
                dropped += 1
                continue
        kept.append(line)
    if dropped != 1:
        print(f"open_gap: cannot run: {dropped} blockages over the gap between macros 3 and 4, expected 1")
        return 2
    kept = [re.sub(r"^BLOCKAGES (\d+) ;", lambda match: f"BLOCKAGES {int(match.group(1)) - 1} ;", line) for line in kept]
    with open(arguments.out, "w") as handle:
        handle.writelines(kept)

    # The check must fail on the open gap
    print("open_gap: running check_floorplan.py on it", flush=True)
    checked = subprocess.run([sys.executable, os.path.join(ROOT, "scripts/check_floorplan.py"), "--def", arguments.out,
                              "--synth-stat", arguments.synth_stat, "--macro-lef", arguments.macro_lef],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(checked.stdout, end="")
    caught = checked.returncode == 1 and "gaps_without_blockage: 1 (limit 0) FAIL" in checked.stdout
    print(f"open_gap: check_floorplan.py exited {checked.returncode}; the open gap was {'caught' if caught else 'MISSED'}")
    print(f"{int(caught)} passed, {int(not caught)} failed")
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
