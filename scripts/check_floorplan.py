# Floorplan check of the rsd block
import argparse
import math
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
ROWS = [([0, 1, 2], "R0"), ([3, 4, 5], "MX"), ([6, 7], "R0")]
SIDES = {
    "bottom": ["clk", "rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"],
    "left": ["in_*"],
    "right": ["out_*", "sts_*"],
    "top": ["rr_*", "pclk", "presetn", "apb_*"],
}
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
MAX_UTILIZATION_PCT = 68.0
SITE_WIDTH_UM = 0.46
ROW_HEIGHT_UM = 2.72
MAX_CHANNEL_DENSITY_PCT = 30.0
MAX_CLOCK_OFFSET_PCT = 1.0
GRID_PITCH = 6.9
GRID_OFFSET = 0.8
GRID_TOLERANCE = 0.05
PHYSICAL_CELLS = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|diode)")


class Report:
    def __init__(self):
        self.failed = []

    def figure(self, name, value, limit=None, passed=True):
        state = "ok" if passed else "FAIL"
        bound = f" (limit {limit})" if limit is not None else ""
        print(f"check_floorplan: {name}: {value}{bound} {state}", flush=True)
        if not passed:
            self.failed.append(name)

    def note(self, text):
        print(f"check_floorplan: note: {text}", flush=True)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def side_of(port, sides):
    for side, patterns in sides.items():
        for pattern in patterns:
            regex = "^" + re.escape(pattern).replace(r"\*", ".*") + "$"
            if re.match(regex, re.sub(r"\[\d+\]$", "", port)) or re.match(regex, port):
                return side
    return None


def macro_index(name):
    found = re.findall(r"\\?\[(\d+)\\?\]", name)
    return int(found[-1]) if found else None


def load(arguments):
    import openroad

    tech = openroad.Tech()
    if arguments.def_file:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/lef")
        tech.readLef(os.path.join(platform, "sky130_fd_sc_hd.tlef"))
        tech.readLef(os.path.join(platform, "sky130_fd_sc_hd_merged.lef"))
        tech.readLef(arguments.macro_lef)
        design = openroad.Design(tech)
        design.readDef(arguments.def_file)
    else:
        design = openroad.Design(tech)
        design.readDb(arguments.odb)
    return tech, design


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def synthesized_area(path):
    if not path or not os.path.exists(path):
        return None
    match = re.search(r"Chip area for top module '\\?rsd':\s*([\d.]+)", open(path).read())
    return float(match.group(1)) if match else None


def check(arguments):
    report = Report()
    settings = read_settings(arguments.config)
    tech, design = load(arguments)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), dbu)
    die = box_um(block.getDieArea(), dbu)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    halo_x, halo_y = (float(value) for value in settings["RSD_MACRO_HALO"].split())
    band = float(settings["RSD_PIN_BAND"])
    print(f"check_floorplan: {block.getName()}, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, die {die[2]:.2f} x {die[3]:.2f} um")

    # Sort the instances into macros, cells and physical cells
    macros, cells, taps = [], [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
        elif PHYSICAL_CELLS.match(master.getName()):
            taps.append(inst)
        else:
            cells.append(inst)

    def area(inst):
        master = inst.getMaster()
        return master.getWidth() * master.getHeight() / dbu / dbu

    # Check utilization and the core against the synthesized area
    cell_area = sum(area(inst) for inst in cells)
    macro_area = sum(area(inst) for inst in macros)
    tap_area = sum(area(inst) for inst in taps)
    utilization = 100 * (cell_area + macro_area + tap_area) / core_area
    report.figure("cells", len(cells))
    report.figure("unplaced_cells", sum(not inst.isPlaced() for inst in cells))
    report.figure("cell_area_um2", f"{cell_area:.0f}")
    report.figure("utilization_pct", f"{utilization:.1f}", MAX_UTILIZATION_PCT, utilization <= MAX_UTILIZATION_PCT)
    synthesized = synthesized_area(arguments.synth_stat)
    if synthesized is None:
        report.figure("core_from_synthesis", "no synthesis report", arguments.synth_stat, False)
    else:
        limit = 100 * (float(settings["RSD_CORE_UTILIZATION"]) + 0.01)
        start = 100 * synthesized / core_area
        report.figure("core_start_utilization_pct", f"{start:.1f}", f"at most {limit:.0f}", start <= limit)
    width = round((core[2] - core[0]) / SITE_WIDTH_UM)
    height = round((core[3] - core[1]) / ROW_HEIGHT_UM)
    sites = int(settings["RSD_CORE_SITES"])
    rows = int(settings["RSD_CORE_ROWS"])
    report.figure("core_sites", width, sites, width == sites)
    report.figure("core_rows", height, rows, height == rows)

    # Check the macros: count, orientation, rows and the routing grid
    by_index = {}
    for inst in macros:
        index = macro_index(inst.getName())
        if inst.getMaster().getName() != SRAM or index is None or index in by_index:
            report.figure(f"macro {inst.getName()}", "unexpected", SRAM, False)
            continue
        by_index[index] = inst
    report.figure("macros", len(by_index), 8, sorted(by_index) == list(range(8)))
    boxes = {index: box_um(inst.getBBox(), dbu) for index, inst in by_index.items()}
    previous_top = core[1]
    for row, (members, orient) in enumerate(ROWS):
        present = [index for index in members if index in by_index]
        for index in present:
            inst = by_index[index]
            report.figure(f"macro {index} orientation", inst.getOrient(), orient, inst.getOrient() == orient)
            report.figure(f"macro {index} placement", inst.getPlacementStatus(), "fixed", inst.isFixed())
        if not present:
            continue
        bottoms = {boxes[index][1] for index in present}
        report.figure(f"row {row} aligned", len(bottoms) == 1, True, len(bottoms) == 1)
        lefts = [boxes[index][0] for index in present]
        ordered = lefts == sorted(lefts) and all(b[0] - a[2] > 0 for a, b in zip([boxes[i] for i in present], [boxes[i] for i in present][1:]))
        report.figure(f"row {row} west to east", ordered, True, ordered)
        bottom = min(bottoms)
        top = max(boxes[index][3] for index in present)
        report.figure(f"row {row} above row {row - 1}" if row else "row 0 south", f"{bottom - previous_top:.1f} um channel", None, bottom >= previous_top)
        offset = math.fmod(top, GRID_PITCH)
        flush = abs(top - core[3]) < 0.01 or abs(bottom - core[1]) < 0.01
        on_grid = abs(offset - GRID_OFFSET) <= GRID_TOLERANCE or flush
        report.figure(f"row {row} top edge mod {GRID_PITCH}", f"{offset:.2f}", f"{GRID_OFFSET} or flush", on_grid)
        previous_top = top
        for index in present:
            gap_west = boxes[index][0] - core[0]
            gap_east = core[2] - boxes[index][2]
            for name, gap in (("west", gap_west), ("east", gap_east)):
                short = 0 < gap - halo_x < 14
                if short:
                    report.figure(f"macro {index} {name} gap", f"{gap:.1f} um", "flush or 14 um of rows", False)
    if 0 in boxes and 3 in boxes and 6 in boxes:
        report.figure("west_zone_um", f"{boxes[0][0] - core[0]:.1f}")
        report.figure("channel_write_s_um", f"{boxes[0][1] - core[1]:.1f}")
        report.figure("channel_read_a_um", f"{boxes[3][1] - boxes[0][3]:.1f}")
        report.figure("channel_write_b_um", f"{boxes[6][1] - boxes[3][3]:.1f}")
        report.figure("north_of_row_2_um", f"{core[3] - boxes[6][3]:.1f}")
    for first, second in zip(range(0, 2), range(1, 3)):
        if first in boxes and second in boxes:
            report.figure(f"gap_macro_{first}_{second}_um", f"{boxes[second][0] - boxes[first][2]:.1f}")

    # Check keep-outs: no cell inside a halo, few cells in the channel blockages
    halos = [[b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y] for b in boxes.values()]
    in_halo = 0
    cell_boxes = [box_um(inst.getBBox(), dbu) for inst in cells if inst.isPlaced()]
    tap_boxes = [box_um(inst.getBBox(), dbu) for inst in taps if inst.isPlaced()]
    for box in cell_boxes + tap_boxes:
        if any(overlap(box, halo) for halo in halos):
            in_halo += 1
    report.figure("cells_in_macro_halos", in_halo, 0, in_halo == 0)
    soft = [box_um(blockage.getBBox(), dbu) for blockage in block.getBlockages() if blockage.isSoft()]
    # Four channels between and beside the rows, and the five gaps between
    # the macros of a row, each blocked over the macros' full height
    report.figure("soft_blockages", len(soft), 9, len(soft) == 9)
    uncovered = []
    for first, second in ((0, 1), (1, 2), (3, 4), (4, 5), (6, 7)):
        if first not in boxes or second not in boxes:
            uncovered.append(f"{first}-{second}")
            continue
        left, right = boxes[first][2], boxes[second][0]
        bottom = max(boxes[first][1], boxes[second][1])
        top = min(boxes[first][3], boxes[second][3])
        if not any(left < region[0] < region[2] < right and region[1] <= bottom and region[3] >= top for region in soft):
            uncovered.append(f"{first}-{second}")
    report.figure("gaps_without_blockage", len(uncovered), 0, not uncovered)
    if uncovered:
        report.note(f"gaps without a soft blockage over the macros' height: {', '.join(uncovered)}")
    for number, region in enumerate(soft):
        region_area = (region[2] - region[0]) * (region[3] - region[1])
        used = sum(overlap(box, region) for box in cell_boxes)
        density = 100 * used / region_area if region_area else 0.0
        report.figure(f"channel_blockage_{number}_density_pct", f"{density:.1f}", MAX_CHANNEL_DENSITY_PCT, density <= MAX_CHANNEL_DENSITY_PCT)

    # Check pins: side, layer, clock at the centre of the south edge
    wrong_side, wrong_layer, unplaced = [], [], []
    for bterm in block.getBTerms():
        name = bterm.getName()
        supply = bterm.getSigType() in ("POWER", "GROUND")
        pins = [pin for pin in bterm.getBPins() if pin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER")]
        if not pins:
            unplaced.append(name)
        for pin in pins:
            for shape in pin.getBoxes():
                layer = shape.getTechLayer().getName()
                if not supply and layer not in SIGNAL_LAYERS:
                    wrong_layer.append(f"{name} on {layer}")
                if supply:
                    continue
                x = (shape.xMin() + shape.xMax()) / 2 / dbu
                y = (shape.yMin() + shape.yMax()) / 2 / dbu
                distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
                side = min(distances, key=distances.get)
                if side != side_of(name, SIDES):
                    wrong_side.append(f"{name} on {side}")
                if name == "clk":
                    offset = 100 * abs(x - (die[0] + die[2]) / 2) / (die[2] - die[0])
                    report.figure("clock_offset_from_south_centre_pct", f"{offset:.2f}", MAX_CLOCK_OFFSET_PCT, offset <= MAX_CLOCK_OFFSET_PCT and side == "bottom")
    report.figure("unplaced_pins", len(unplaced), 0, not unplaced)
    report.figure("pins_on_wrong_side", len(wrong_side), 0, not wrong_side)
    for item in wrong_side[:5]:
        report.note(item)
    report.figure("signal_pins_above_met4", len(wrong_layer), 0, not wrong_layer)

    # Check routing layers: the flow's limit, the database's, and no signal wire above it
    top_layer = settings.get("MAX_ROUTING_LAYER")
    report.figure("max_routing_layer", top_layer, "met4", top_layer == "met4")
    level = block.getMaxRoutingLayer()
    if level > 0:
        stored = block.getTech().findRoutingLayer(level).getName()
        report.figure("database_max_routing_layer", stored, "met4", stored in SIGNAL_LAYERS)
    high_nets, routed = [], 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        layers = wire_layers(net)
        if layers:
            routed += 1
        if layers - set(SIGNAL_LAYERS) - {"li1"}:
            high_nets.append(net.getName())
    report.figure("signal_nets_above_met4", len(high_nets), 0, not high_nets)
    for name in high_nets[:5]:
        report.note(f"{name} has wires above met4")
    if not routed:
        report.note("no signal net is routed yet, so only pins and the layer settings are checked")

    # Check the scan chains once they are stitched
    scan_flops = [inst for inst in cells if re.match(r"sky130_fd_sc_hd__se?df", inst.getMaster().getName())]
    open_scan = [inst for inst in scan_flops if any(inst.findITerm(pin) is None or inst.findITerm(pin).getNet() is None for pin in ("SCD", "SCE"))]
    report.figure("scan_flops", len(scan_flops))
    if open_scan:
        report.note(f"chains: not stitched yet. {len(open_scan)} of {len(scan_flops)} scan flops have SCD or SCE open, so the chains are not checked")
    elif scan_flops:
        chains = trace_chains(block)
        for name, length, clocks, end in chains:
            good = end is not None and len(clocks) == 1
            report.figure(f"chain {name}", f"{length} flops to {end}, clocks {' '.join(sorted(clocks))}", "one clock, ends on scan_out", good)
        covered = sum(length for _, length, _, _ in chains)
        report.figure("flops_on_chains", f"{covered} of {len(scan_flops)}", None, covered == len(scan_flops))

    failed = len(report.failed)
    print(f"check_floorplan: {failed} failed" + (f": {', '.join(report.failed)}" if failed else ""))
    return 1 if failed else 0


def wire_layers(net):
    import odb

    layers = {wire.getLayer().getName() for swire in net.getSWires() for wire in swire.getWires()}
    wire = net.getWire()
    if wire is None:
        return layers
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())
    return layers


def trace_chains(block):
    chains = []
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_in"):
            continue
        net, length, clocks, end, seen = bterm.getNet(), 0, set(), None, set()
        while net is not None and net.getName() not in seen:
            seen.add(net.getName())
            follow = None
            for bterm_out in net.getBTerms():
                if bterm_out.getName().startswith("scan_out"):
                    end = bterm_out.getName()
            for iterm in net.getITerms():
                if iterm.getMTerm().getName() == "SCD":
                    follow = iterm.getInst()
            if follow is None or end:
                break
            length += 1
            clock = follow.findITerm("CLK").getNet()
            clocks.add(clock.getName() if clock else "none")
            output = follow.findITerm("Q")
            net = output.getNet() if output else None
        chains.append((bterm.getName(), length, clocks, end))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default=os.path.join(ROOT, "flow/config.mk"))
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--macro-lef", default=os.path.join(ROOT, f"build/flow/views/{SRAM}.lef"))
    parser.add_argument("--synth-stat", default=os.path.join(ROOT, "build/flow/reports/sky130hd/rsd/base/synth_stat.txt"))
    arguments = parser.parse_args()
    for path in [arguments.config, arguments.odb or arguments.def_file] + ([arguments.macro_lef] if arguments.def_file else []):
        if not os.path.exists(path):
            print(f"check_floorplan: cannot run: {path} is missing")
            return 2
    try:
        import openroad  # noqa: F401
    except ImportError:
        # openroad -python exits 0 whatever the script returns: read the verdict line
        command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        try:
            run = subprocess.run(command, timeout=1800, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace")
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"check_floorplan: cannot run openroad: {error}")
            return 2
        print(run.stdout, end="")
        verdict = re.findall(r"^check_floorplan: (\d+) failed", run.stdout, re.M)
        if not verdict:
            print("check_floorplan: cannot run: openroad gave no verdict")
            return 2
        return 1 if int(verdict[-1]) else 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
