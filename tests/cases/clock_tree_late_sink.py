# Late and open clock sink cases for clock_tree.py
import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RESULTS = os.path.join(ROOT, "build/flow/results/sky130hd/rsd/base")
LATE_PIN = ("0", "clk0")
OPEN_PIN = ("7", "clk1")

EDIT = """
import re
import sys
import odb
import openroad

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(sys.argv[1])
mode, index, pin_name, delays = sys.argv[3], sys.argv[4], sys.argv[5], int(sys.argv[6])
block = design.getBlock()
macro = None
for inst in block.getInsts():
    found = re.findall(r"\\\\?\\[(\\d+)\\\\?\\]", inst.getName())
    if inst.getMaster().isBlock() and found and found[-1] == index:
        macro = inst
pin = macro.findITerm(pin_name)
net = pin.getNet()
pin.disconnect()

# Put a chain of delay cells between the tree and the pin
if mode == "late":
    master = tech.getDB().findMaster("sky130_fd_sc_hd__clkdlybuf4s50_1")
    ok, x, y = pin.getAvgXY()
    for number in range(delays):
        cell = odb.dbInst_create(block, master, f"figure_late_{number}")
        cell.setLocation(x, y)
        cell.setPlacementStatus("PLACED")
        cell.findITerm("A").connect(net)
        net = odb.dbNet_create(block, f"figure_late_net_{number}")
        cell.findITerm("X").connect(net)
    pin.connect(net)

design.writeDb(sys.argv[2])
print(f"{mode} {macro.getName()}/{pin_name}")
"""


def run(command):
    print(f"late_sink: running {' '.join(os.path.relpath(part, ROOT) if part.startswith(ROOT) else part for part in command)}", flush=True)
    done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace")
    print(done.stdout, end="")
    return done


def edit(arguments, mode, pin, out):
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as script:
        script.write(EDIT)
    made = run(["openroad", "-python", "-no_splash", "-exit", script.name, arguments.odb, out, mode, pin[0], pin[1], str(arguments.delays)])
    os.unlink(script.name)
    match = re.search(rf"^{mode} (\S+)$", made.stdout, re.M)
    return match.group(1) if match and os.path.exists(out) else None


def arrival(output, pin):
    for time, name in re.findall(r"^clock_tree: note: clk latest ([\d.]+) ns (\S+)", output, re.M):
        if name == pin:
            return float(time)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=os.path.join(RESULTS, "4_1_cts.odb"))
    parser.add_argument("--out-dir", default=os.path.join(ROOT, "build/figures/cases"))
    parser.add_argument("--delays", type=int, default=4)
    arguments = parser.parse_args()
    if not os.path.exists(arguments.odb):
        print(f"late_sink: cannot run: {arguments.odb} is missing")
        return 2
    os.makedirs(arguments.out_dir, exist_ok=True)
    check = [sys.executable, os.path.join(ROOT, "scripts/clock_tree.py")]
    results = []

    # Delay one macro clock pin
    late_odb = os.path.join(arguments.out_dir, "late_sink.odb")
    print(f"late_sink: writing {late_odb} with {arguments.delays} delay cells ahead of macro {LATE_PIN[0]} {LATE_PIN[1]}", flush=True)
    late_pin = edit(arguments, "late", LATE_PIN, late_odb)
    if late_pin is None:
        print("late_sink: cannot run: the late sink database was not written")
        return 2
    late = run(check + ["--odb", late_odb])
    shown = arrival(late.stdout, late_pin.replace("\\", ""))
    caught = late.returncode == 1 and re.search(r"^clock_tree: clk_skew_ns: [\d.]+ \(limit [\d.]+\) FAIL", late.stdout, re.M)
    results.append((f"late {late_pin} fails the skew and is the latest sink", bool(caught) and shown is not None))

    # Disconnect another macro clock pin
    open_odb = os.path.join(arguments.out_dir, "open_sink.odb")
    print(f"late_sink: writing {open_odb} with macro {OPEN_PIN[0]} {OPEN_PIN[1]} disconnected", flush=True)
    open_pin = edit(arguments, "open", OPEN_PIN, open_odb)
    if open_pin is None:
        print("late_sink: cannot run: the open sink database was not written")
        return 2
    opened = run(check + ["--odb", open_odb])
    caught = opened.returncode == 1 and re.search(r"^clock_tree: unclocked_sinks: 1 \(limit 0\) FAIL", opened.stdout, re.M)
    results.append((f"open {open_pin} is an unclocked sink", bool(caught)))

    passed = sum(good for _, good in results)
    for name, good in results:
        print(f"late_sink: {name}: {'caught' if good else 'MISSED'}")
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
