# Flow stage stamps by content

import argparse
import glob
import hashlib
import os
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Stage outputs in build order, and the committed files that each stage reads
# beyond the stage before it. config.mk and design.json feed every stage.
STAGES = [
    ("synth", ["clock_period.txt", "1_1_yosys_canonicalize.rtlil", "1_2_yosys.v", "1_2_yosys.sdc", "1_synth.odb", "1_synth.sdc"],
     ["rtl/*.sv", "flow/rsd_func.sdc"]),
    ("floorplan", ["2_1_floorplan.odb", "2_1_floorplan.sdc", "2_2_floorplan_macro.odb", "2_2_floorplan_macro.tcl", "2_3_floorplan_tapcell.odb",
                   "2_4_floorplan_pdn.odb", "2_floorplan.odb", "2_floorplan.sdc"],
     ["flow/core_area.tcl", "flow/scan_replace.tcl", "flow/macros.tcl", "flow/tapcell.tcl", "flow/pdn.tcl",
      "flow/checks.tcl", "flow/views.py"]),
    ("place", ["3_1_place_gp_skip_io.odb", "3_2_place_iop.odb", "3_2_place_iop.tcl", "3_3_place_gp.odb", "3_4_place_resized.odb",
               "3_5_place_dp.odb", "3_place.odb", "3_place.sdc"],
     ["flow/pins.tcl", "flow/sram_outputs.tcl", "flow/sram_drivers.tcl", "flow/padding.tcl",
      "flow/checks_legal.tcl"]),
    ("cts", ["4_1_cts.odb", "4_cts.odb", "4_cts.sdc"],
     ["flow/pre_cts.tcl", "flow/scan_stitch.tcl", "flow/clock_trunk.tcl", "flow/post_cts.tcl"]),
    ("grt", ["5_1_grt.odb", "5_1_grt.sdc"],
     ["flow/global_route.tcl", "flow/layer_rc.tcl", "flow/antennas.tcl", "flow/grt_repair.tcl",
      "flow/split_or_gates.tcl"]),
    ("route", ["5_2_route.odb", "5_3_fillcell.odb"], []),
    ("eco_route", ["5_4_eco_route.odb"],
     ["flow/eco_route.tcl", "flow/eco_clock.tcl", "flow/eco_extract.tcl", "flow/eco_wires.tcl",
      "flow/eco_wires_test.tcl", "flow/eco_procs.tcl"]),
    ("eco_touchup", ["5_5_eco_touchup.odb", "5_route.odb", "5_route.sdc"], ["flow/eco_touchup.tcl"]),
    ("finish", ["6_1_fill.odb", "6_1_fill.sdc", "6_final.odb", "6_final.sdc", "6_final.gds"], []),
]
COMMON = ["flow/config.mk", "design.json"]


def stage_hashes():
    """Hash each stage's inputs, chained through the stages before it."""
    hashes = {}
    previous = b""
    for name, _, patterns in STAGES:
        digest = hashlib.sha256(previous)
        for pattern in COMMON + patterns:
            paths = sorted(glob.glob(os.path.join(ROOT, pattern)))
            if not paths:
                sys.exit(f"stamps: no file matches {pattern}")
            for path in paths:
                digest.update(os.path.relpath(path, ROOT).encode())
                with open(path, "rb") as handle:
                    digest.update(handle.read())
        previous = digest.hexdigest().encode()
        hashes[name] = previous.decode()
    return hashes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["restore", "record"])
    parser.add_argument("--results", required=True)
    parser.add_argument("--stamps", required=True)
    args = parser.parse_args()
    hashes = stage_hashes()
    os.makedirs(args.stamps, exist_ok=True)

    # Restore: make each stage whose inputs are unchanged newer than the
    # checkout, in build order. From the first that changed on, date the
    # outputs back, since the flow reads dates only and sees no hook script.
    if args.action == "restore":
        now = time.time()
        step = 0
        changed = False
        for name, outputs, _ in STAGES:
            stamp = os.path.join(args.stamps, name)
            paths = [os.path.join(args.results, output) for output in outputs]
            recorded = open(stamp).read().strip() if os.path.exists(stamp) else None
            if not changed and (recorded != hashes[name] or not all(os.path.exists(path) for path in paths)):
                print(f"stamps: {name} and later stages rebuild")
                changed = True
            for path in paths:
                step += 1
                if changed and os.path.exists(path):
                    os.utime(path, (step, step))
                elif not changed:
                    os.utime(path, (now + step, now + step))
            if changed and os.path.exists(stamp):
                os.remove(stamp)
            if not changed:
                print(f"stamps: {name} unchanged")
        return

    # Record: a stage is current while its outputs follow the stage before
    last = 0.0
    for name, outputs, _ in STAGES:
        paths = [os.path.join(args.results, output) for output in outputs]
        if not all(os.path.exists(path) for path in paths):
            break
        times = [os.path.getmtime(path) for path in paths]
        if min(times) < last:
            break
        last = max(times)
        with open(os.path.join(args.stamps, name), "w") as handle:
            handle.write(hashes[name] + "\n")
        print(f"stamps: {name} recorded")


if __name__ == "__main__":
    main()
