# Four-state reset simulation of the rsd netlist
import argparse
import os
import sys
import time

from scan_flush import CELL_MODELS, ROOT, WORK, Netlist, find_netlist, icarus_build, run, say, sram_model, stop

TB = os.path.join(ROOT, "tb", "rsd_reset_tb.sv")
TIMEOUT_SECONDS = 3600


def simulate(command, folder, plusargs):
    log = os.path.join(folder, "simulate.log")
    say(f"simulate: vvp {' '.join(plusargs)}".rstrip())
    code, seconds = run(command + plusargs, log, timeout=TIMEOUT_SECONDS)
    lines = open(log).read().splitlines()
    for line in lines:
        if line.startswith(("reset:", "ERROR")):
            say(f"simulate: {line}")
    verdict = [line for line in lines if line.startswith(("PASS", "FAIL"))]
    say(f"simulate: {seconds:.0f} s")
    if not verdict:
        stop(f"FAIL reset: no verdict from vvp, exit code {code}, see {log}")
    passed = code == 0 and verdict[-1].startswith("PASS")
    return passed, verdict[-1], seconds


def main():
    parser = argparse.ArgumentParser(description="Reset the netlist from an unknown state and check the control outputs.")
    parser.add_argument("netlist", nargs="?", help="flat netlist (.v) or database (.odb)")
    parser.add_argument("--cut-reset", metavar="PORT",
                        help="make the flop behind PORT hold its start value in a copy and expect a failure")
    parser.add_argument("--reset-x", action="store_true", help="drive rst_n unknown in the first reset and expect a failure")
    arguments = parser.parse_args()
    start = time.time()

    # Pick the netlist
    netlist_path = find_netlist(arguments.netlist)
    say(f"netlist: {netlist_path}")
    stem = os.path.splitext(os.path.basename(netlist_path))[0]
    folder = os.path.join(WORK, "reset", stem)
    simulated = netlist_path
    expect_failure = arguments.cut_reset is not None or arguments.reset_x

    # Tie the D pin of the flop behind a control output to its own Q in a copy
    if arguments.cut_reset:
        netlist = Netlist(netlist_path)
        flop, pin, inverted = netlist.source(arguments.cut_reset)
        if flop in (None, "port") or pin not in ("Q", "Q_N") or "D" not in flop.pins:
            stop(f"FAIL reset cut: no flop drives {arguments.cut_reset} through repeaters")
        folder = os.path.join(WORK, "reset", f"{stem}_cut_{arguments.cut_reset}")
        os.makedirs(folder, exist_ok=True)
        simulated = os.path.join(folder, f"{stem}_cut_{arguments.cut_reset}.v")
        netlist.rewrite(flop, "D", flop.pins[pin], simulated)
        say(f"cut: D of {flop.name} ({flop.cell}) tied to its {pin} in {simulated}")

    # Compile and run
    models = CELL_MODELS + [sram_model(os.path.join(WORK, "models"))]
    command = icarus_build(TB, "rsd_reset_tb", simulated, folder, models)
    plusargs = ["+reset_x"] if arguments.reset_x else []
    passed, verdict, seconds = simulate(command, folder, plusargs)
    total = time.time() - start
    if expect_failure:
        mutation = f"flop behind {arguments.cut_reset} cut" if arguments.cut_reset else "rst_n unknown"
        if passed:
            say(f"FAIL reset bad-input test: {mutation} and the check still passed ({verdict})")
            return 1
        say(f"PASS reset bad-input test: {mutation} and the check failed ({verdict}), {total:.0f} s")
        return 0
    if not passed:
        say(f"FAIL reset: {verdict}")
        return 1
    say(f"PASS reset: {verdict.split(':', 1)[-1].strip()}, {os.path.basename(netlist_path)}, {total:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
