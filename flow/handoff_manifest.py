# Hand-off manifest of one revision
import argparse
import datetime
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLOW_TO_FAST = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
RC = {"ss_100C_1v60": "max", "tt_025C_1v80": "nom", "ff_n40C_1v95": "min"}
HISTORY = 400


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments, data=None):
    return subprocess.run(["git", "-C", ROOT, *arguments], input=data, capture_output=True, check=True).stdout


def flow_commits(stamp):
    """Commits, newest first, whose committed flow inputs give the finish stage's recorded stamp."""
    recorded = open(stamp).read().strip()
    reader = subprocess.Popen(["git", "-C", ROOT, "cat-file", "--batch"], stdin=subprocess.PIPE, stdout=subprocess.PIPE)

    def blob(name):
        reader.stdin.write(name.encode() + b"\n")
        reader.stdin.flush()
        size = int(reader.stdout.readline().split()[2])
        content = reader.stdout.read(size)
        reader.stdout.read(1)
        return content

    found = []
    for commit in git("rev-list", f"--max-count={HISTORY}", "HEAD").decode().split():
        blobs = {}
        for line in git("ls-tree", "-r", commit).decode().splitlines():
            meta, path = line.split("\t", 1)
            blobs[path] = meta.split()[2]
        # Take the stage list of that commit's own stamps.py, which wrote the stamp
        if "flow/stamps.py" not in blobs:
            continue
        stamps = {"__name__": "stamps", "__file__": os.path.join(ROOT, "flow", "stamps.py")}
        exec(blob(blobs["flow/stamps.py"]), stamps)
        previous = b""
        for _, _, patterns in stamps["STAGES"]:
            digest = hashlib.sha256(previous)
            for pattern in stamps["COMMON"] + patterns:
                paths = sorted(path for path in blobs if fnmatch.fnmatch(path, pattern) and path.count("/") == pattern.count("/"))
                for path in paths:
                    digest.update(path.encode())
                    digest.update(blob(blobs[path]))
            previous = digest.hexdigest().encode()
        if previous.decode() == recorded:
            found.append(commit[:7])
        elif found:
            break
    reader.stdin.close()
    reader.wait()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--stamp")
    arguments = parser.parse_args()
    folder = arguments.dir
    lines = []
    title = f"rsd hand-off views, {arguments.variant} revision"
    lines += [title, "=" * len(title), ""]

    # Sources
    print(f"handoff_manifest: {arguments.variant} from {arguments.results}", flush=True)
    sources = {name: os.path.join(arguments.results, name) for name in ("6_final.odb", "6_final.gds", "1_2_yosys.v")}
    if not os.path.isfile(sources["6_final.odb"]):
        sys.exit(f"handoff_manifest: no file {sources['6_final.odb']}")
    hashes = {name: sha256(path) for name, path in sources.items() if os.path.isfile(path)}
    written = datetime.datetime.fromtimestamp(os.path.getmtime(sources["6_final.odb"]), datetime.timezone.utc)
    lines += [f"The views were written on {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC from "
              f"{os.path.relpath(sources['6_final.odb'], ROOT)}, dated {written:%Y-%m-%d %H:%M} UTC.", ""]

    # Flow commit
    if arguments.stamp and os.path.isfile(arguments.stamp):
        commits = flow_commits(arguments.stamp)
        if commits:
            lines += [f"The flow's finish stamp equals the stamp of the flow inputs committed in {commits[-1]}"
                      + (f" and the {len(commits) - 1} commits after it, up to {commits[0]}" if len(commits) > 1 else "")
                      + ", so the results were made from those inputs.", ""]
        else:
            lines += [f"The flow's finish stamp matches no commit of the last {HISTORY}, so the flow commit is not known.", ""]
    else:
        lines += ["No flow stamp was given for this revision, so the commit that made its results is not known.", ""]

    # Sign-off run
    if os.path.isfile(arguments.report):
        report = json.load(open(arguments.report))
        inputs = report.get("inputs", {})
        lines += [f"Sign-off run ``{report.get('name')}`` (signoff {report.get('version')}) gave the verdict "
                  f"SIGNOFF {report.get('verdict')}, in {os.path.relpath(arguments.report, ROOT)}.", ""]
        lines += [".. list-table::", "   :header-rows: 1", "", "   * - Source", "     - sha256", "     - Sign-off input"]
        for name, path in sources.items():
            key = os.path.relpath(path, ROOT)
            if name not in hashes:
                state = "missing"
            elif key not in inputs:
                state = "not an input of the run"
            else:
                state = "same file" if inputs[key] == hashes[name] else "DIFFERENT file"
            lines += [f"   * - {name}", f"     - {hashes.get(name, '-')[:16]}", f"     - {state}"]
        lines += [""]
        failed = [f"{check}: {item['name']}" for check, body in report.get("checks", {}).items()
                  for item in body.get("items", []) if item.get("status") == "fail"]
        if failed:
            pending = " and stand on the pending list" if report.get("verdict") == "OPEN" else ""
            lines += [f"These items failed in that run{pending}:", ""]
            lines += [f"- {item}" for item in failed] + [""]
    else:
        lines += [f"No sign-off report was found at {os.path.relpath(arguments.report, ROOT)}, so these views belong "
                  "to no sign-off run yet.", ""]

    # Files
    rows = [
        ("rsd.gds", "every", "layout, the flow's 6_final.gds"),
        ("rsd.lef", "every", "abstract, pins and obstructions on met1 to met4, VDD and VSS on met5"),
        ("rsd_pins.txt", "every", "signal pins by edge in order along it, supply straps"),
        ("rsd.v", "every", "netlist without supplies, fill, decap and taps"),
        ("rsd_power.v", "every", "netlist with supplies, every instance"),
        ("rsd_func.sdc", "every", "functional mode"),
        ("rsd_shift.sdc", "every", "scan shift mode"),
    ]
    for corner in SLOW_TO_FAST:
        estimate = "" if corner.startswith("tt") else ", SRAM timing estimated"
        rows.append((f"rsd_{corner}.lib", corner, f"timing model, functional mode{estimate}"))
    for corner in SLOW_TO_FAST:
        rows.append((f"rsd_{corner}.spef", corner, f"parasitics, {RC[corner]} RC rules, names as in rsd.v"))
    for mode in ("func", "shift"):
        for corner in SLOW_TO_FAST:
            rows.append((f"rsd_{mode}_{corner}.sdc", corner, f"{mode} mode constraints as the sign-off run resolved them"))
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - File", "     - Corner", "     - Content", "     - sha256"]
    for name, corner, content in rows:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            sys.exit(f"handoff_manifest: no file {path}")
        lines += [f"   * - {name}", f"     - {corner}", f"     - {content}", f"     - {sha256(path)[:16]}"]
    lines += [""]

    # Mean clock arrivals from each model's session
    arrivals = {}
    for corner in SLOW_TO_FAST:
        log = os.path.join(folder, "work", f"liberty_{corner}.log")
        text = open(log).read() if os.path.isfile(log) else ""
        for clock in ("clk", "pclk"):
            found = re.search(rf"^handoff: {corner} mean arrival of {clock} (\S+) ns$", text, re.M)
            arrivals[corner, clock] = found.group(1) if found else "not reported"
    lines += ["Mean clock arrival at the registers, from the clock pin, which the top's clock tree balances to:", "",
              ".. list-table::", "   :header-rows: 1", "", "   * - Corner", "     - clk", "     - pclk"]
    for corner in SLOW_TO_FAST:
        lines += [f"   * - {corner}", f"     - {arrivals[corner, 'clk']} ns", f"     - {arrivals[corner, 'pclk']} ns"]
    lines += [""]

    # Notes
    lines += [
        "Each timing model was written in an OpenROAD session with only its corner loaded, from rsd_func.sdc "
        "without set_driving_cell and set_load, with the clocks propagated and the corner's SPEF. The SRAM "
        "(sky130_sram_2kbyte_1rw1r_32x512_8) has a typical Liberty model only, which every corner reads, so timing "
        "through it is an estimate at ss_100C_1v60 and ff_n40C_1v95. The SDCs derate its delays by 10%.",
        "",
        "The SPEF files are extracted as sign-off extracts, with the kit's via resistances. The block is flat and "
        "its names keep their module path with a slash, so the divider is |. OpenSTA reads them onto rsd.v as they are.",
        "",
        "rsd_func.sdc and rsd_shift.sdc source the sign-off command's port budget helper (/opt/signoff/sdc.tcl). "
        "rsd_MODE_CORNER.sdc hold the same constraints as the sign-off run wrote them out, with every budget "
        "resolved to a number, and need no helper. The shift mode has no timing model.",
        "",
    ]
    check_log = os.path.join(folder, "work", "check.log")
    if os.path.isfile(check_log):
        verdict = [line for line in open(check_log).read().splitlines() if line.startswith(("PASS", "FAIL"))]
        lines += [f"Check of these views: {verdict[-1] if verdict else 'no verdict'} (work/check.log).", ""]

    path = os.path.join(folder, "manifest.rst")
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
    print(f"handoff_manifest: wrote {path}", flush=True)


if __name__ == "__main__":
    main()
