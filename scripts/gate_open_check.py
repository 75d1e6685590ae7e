# Clock gate open cycles against the unchanged RTL
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_VERILOG = os.path.join(PDK_ROOT, f"sky130A/libs.ref/sky130_sram_macros/verilog/{SRAM}.v")
GATE_CELL = "sky130_fd_sc_hd__sdlclkp_4"
RUN = "+test=idle"
RUN_SECONDS = 60

# Edits that hold a clock gate open, each a pattern that must match exactly once
MUTANTS = {
    "column_busy": ("rtl/rsd.sv", r"column_busy <= decode_valid", "column_busy <= 1'b1 | decode_valid",
                    "the column gate's busy register loaded high, so the column gate never closes"),
    "drain_gate": ("rtl/rsd.sv", r"\.enable(\s*)\(drain_enable\)", r".enable\1(1'b1)",
                   "the drain gate's enable tied high"),
    "drain_enable": ("rtl/rsd.sv", r"assign drain_enable = [^;]*;", "assign drain_enable = 1'b1;",
                     "drain_enable assigned high, so the drain gate never closes"),
}

# The gate cell as the kit describes it, with a line for every pulse of its output
GATE_MODEL = f"""`timescale 1ns/1ps
module {GATE_CELL} (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
  always @(posedge GCLK) $display("GATE_PULSE %m %0.3f", $realtime);
endmodule
"""

VERILATOR_FLAGS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
    "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--cc", "--main", "--exe", "--prefix", "Vbench",
    "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
]


class CheckError(Exception):
    pass


def run(command, log, cwd=ROOT, timeout=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")


def copy_rtl(design, folder, mutant):
    files = []
    for name in design["files"]:
        target = os.path.join(folder, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(os.path.join(ROOT, name), target)
        files.append(target)
    if mutant is None:
        return files

    # Apply the edit to the copy
    path, pattern, replacement, _ = MUTANTS[mutant]
    target = os.path.join(folder, path)
    with open(target) as handle:
        text = handle.read()
    matches = len(re.findall(pattern, text))
    if matches != 1:
        raise CheckError(f"{mutant}: '{pattern}' matches {matches} times in {path}, expected once")
    with open(target, "w") as handle:
        handle.write(re.sub(pattern, replacement, text))
    return files


def build_and_run(design, folder, mutant, threads):
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    files = copy_rtl(design, folder, mutant)

    # Write the cell models, the macro's without its per-access messages
    if not os.path.isfile(SRAM_VERILOG):
        raise CheckError(f"no SRAM model at {SRAM_VERILOG}")
    with open(SRAM_VERILOG) as handle:
        sram = re.sub(r"parameter VERBOSE = \d+", "parameter VERBOSE = 0", handle.read())
    models = os.path.join(folder, "models.sv")
    with open(models, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + sram + "\n" + GATE_MODEL)

    # Build the bench
    bench = design["bench"]
    obj = os.path.join(folder, "obj")
    command = ["verilator"] + VERILATOR_FLAGS + ["--Mdir", obj, "--top-module", bench["top"], models] + files
    command += [os.path.join(ROOT, name) for name in bench["files"]]
    run(command, os.path.join(folder, "verilate.log"))
    run(["make", "-s", "-C", obj, "-f", "Vbench.mk", f"-j{threads}", "OPT_FAST=-O1", "OPT_GLOBAL=-O1"],
        os.path.join(folder, "compile.log"))

    # Run the idle test from the repository root, where the bench finds its cases
    period = design["clocks"][0]["period_ns"]
    log = os.path.join(folder, "idle.log")
    run([os.path.join(obj, "bench"), "+verilator+seed+1", RUN, f"+period_ns={period}"], log,
        timeout=RUN_SECONDS)
    return parse_run(log)


def parse_run(log):
    figures = {}
    pulses = {}
    lines = open(log).read().splitlines()

    # Take the verdict from the last line the bench printed, ahead of Verilator's report
    printed = [line for line in lines if not line.startswith(("- ", "GATE_PULSE"))]
    if not printed or printed[-1] != "BENCH PASS" or "BENCH FAIL" in printed:
        raise CheckError(f"the idle run did not pass, see {log}")
    for line in lines:
        fields = line.split()
        if line.startswith("GATE_PULSE"):
            if len(fields) != 3:
                raise CheckError(f"unreadable line in {log}: {line}")
            scope = fields[1].replace("rsd_tb.dut.", "").replace(".u_cell", "")
            pulses.setdefault(scope, []).append(float(fields[2]))
        elif line.startswith("FIGURE"):
            figures[fields[1]] = float(fields[2])
    if "idle_begin_ns" not in figures or "idle_end_ns" not in figures:
        raise CheckError(f"no idle window in {log}")
    if not pulses:
        raise CheckError(f"no clock gate pulses in {log}")
    begin, end = figures["idle_begin_ns"], figures["idle_end_ns"]
    return {scope: (len(times), sum(begin <= t < end for t in times)) for scope, times in pulses.items()}


def main():
    parser = argparse.ArgumentParser(description="Count clock gate pulses in the idle run, on the RTL and on an edited copy.")
    parser.add_argument("--mutant", choices=sorted(MUTANTS), help="edit to apply to the copy (default: none)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/mutants/gate_open"), help="scratch folder")
    parser.add_argument("--threads", type=int, default=2, help="compile jobs")
    args = parser.parse_args()

    try:
        with open(os.path.join(ROOT, "design.json")) as handle:
            design = json.load(handle)
        name = args.mutant or "unchanged"
        if args.mutant:
            print(f"mutant {name}: {MUTANTS[args.mutant][3]}")
        print("building and running the idle test on the RTL")
        reference = build_and_run(design, os.path.join(args.work, "reference"), None, args.threads)
        print(f"building and running the idle test on the {name} copy")
        candidate = build_and_run(design, os.path.join(args.work, name), args.mutant, args.threads)
    except (CheckError, OSError) as error:
        print(f"ERROR: {error}")
        return 2

    # Compare every gate, over the whole run and over the idle window
    higher = []
    print(f"{'gate':<16} {'RTL run':>9} {'RTL idle':>9} {'copy run':>9} {'copy idle':>9}")
    for scope in sorted(set(reference) | set(candidate)):
        before = reference.get(scope, (0, 0))
        after = candidate.get(scope, (0, 0))
        print(f"{scope:<16} {before[0]:>9} {before[1]:>9} {after[0]:>9} {after[1]:>9}")
        if after[0] > before[0] or after[1] > before[1]:
            higher.append(scope)
    if higher:
        print(f"FAIL: {', '.join(higher)} open more often on the {name} copy than on the RTL")
        return 1
    print(f"PASS: no gate opens more often on the {name} copy than on the RTL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
