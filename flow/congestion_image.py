# Global-route congestion map and channel table
import os
import sys

import klayout.db as kdb
import klayout.lay as lay
import numpy as np
from openroad import Design, Tech


def fail(message):
    print(f"congestion: error: {message}", file=sys.stderr)
    sys.stdout.flush()
    sys.stderr.flush()
    # Leave without SystemExit, which openroad -python prints as a traceback.
    os._exit(1)


odb_path = os.environ.get("RSD_ODB", "")
png_path = os.environ.get("RSD_PNG", "")
table_path = os.environ.get("RSD_TABLE", "")
channel_names = os.environ.get("RSD_CHANNELS", "").split()
if not odb_path or not png_path or not table_path:
    fail("set RSD_ODB, RSD_PNG and RSD_TABLE")
if not os.path.isfile(odb_path):
    fail(f"no database {odb_path}")

# Read the database
print(f"congestion: reading {odb_path}", flush=True)
tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(box):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


die = microns(block.getDieArea())
core = microns(block.getCoreArea())

# Load the gcell grid
grid = block.getGCellGrid()
if grid is None or not grid.getGridX() or not grid.getGridY():
    fail(f"{odb_path} has no global-route gcell grid")
x_lines = np.array(grid.getGridX())
y_lines = np.array(grid.getGridY())
x_edges = np.append(x_lines, block.getDieArea().xMax()) / dbu
y_edges = np.append(y_lines, block.getDieArea().yMax()) / dbu
x_count = len(x_lines)
y_count = len(y_lines)
x_centers = (x_edges[:-1] + x_edges[1:]) / 2
y_centers = (y_edges[:-1] + y_edges[1:]) / 2
gcell_size = x_edges[1] - x_edges[0]

# Read capacity and usage per layer
layers = {}
for layer in block.getDataBase().getTech().getLayers():
    if layer.getType() != "ROUTING":
        continue
    capacity = np.zeros((y_count, x_count))
    stored = np.zeros((y_count, x_count))
    for y in range(y_count):
        for x in range(x_count):
            capacity[y, x] = grid.getCapacity(layer, x, y)
            stored[y, x] = grid.getUsage(layer, x, y)
    if capacity.sum() == 0:
        continue
    layers[layer.getName()] = {
        "direction": "H" if layer.getDirection() == "HORIZONTAL" else "V",
        "capacity": capacity,
        "stored": stored,
        "wires": np.zeros((y_count, x_count)),
    }
if not layers:
    fail("the gcell grid holds no routing capacity")
print(f"congestion: {x_count} x {y_count} gcells of {gcell_size:.2f} um on "
      + ", ".join(f"{name} ({layer['direction']})" for name, layer in layers.items()), flush=True)

# Count the wires on each gcell edge from the route guides. The router stores
# wires and held-back tracks as one usage figure, and the guides separate them.
guide_count = 0
for net in block.getNets():
    for guide in net.getGuides():
        layer = layers.get(guide.getLayer().getName())
        if layer is None:
            continue
        box = guide.getBox()
        x0 = np.searchsorted(x_lines, box.xMin(), "right") - 1
        x1 = np.searchsorted(x_lines, box.xMax() - 1, "right") - 1
        y0 = np.searchsorted(y_lines, box.yMin(), "right") - 1
        y1 = np.searchsorted(y_lines, box.yMax() - 1, "right") - 1
        if layer["direction"] == "H":
            layer["wires"][y0:y1 + 1, x0:x1] += 1
        else:
            layer["wires"][y0:y1, x0:x1 + 1] += 1
        guide_count += 1
if guide_count == 0:
    fail(f"{odb_path} has no route guides")
print(f"congestion: {guide_count} route guides", flush=True)

# Check guides against stored usage
for name, layer in layers.items():
    excess = int((layer["wires"] > layer["stored"]).sum())
    if excess:
        fail(f"{name}: {excess} gcells hold more guide wires than the stored usage, "
             "so the grid and the guides come from different routes")
    layer["available"] = layer["capacity"] - layer["stored"] + layer["wires"]
    print(f"congestion: {name} {layer['wires'].sum():.0f} wires on {layer['available'].sum():.0f} tracks "
          f"({100 * layer['wires'].sum() / layer['available'].sum():.2f} %), "
          f"{int((layer['stored'] > layer['capacity']).sum())} gcells over", flush=True)


def ratio(wires, available):
    with np.errstate(divide="ignore", invalid="ignore"):
        return np.where(available > 0, wires / available, np.where(wires > 0, np.inf, np.nan))


# Sum the layers of each direction
directions = {}
for key in ("H", "V"):
    members = [name for name, layer in layers.items() if layer["direction"] == key]
    if not members:
        fail(f"no {key} routing layer in the grid")
    wires = sum(layers[name]["wires"] for name in members)
    available = sum(layers[name]["available"] for name in members)
    directions[key] = {
        "names": "+".join(members),
        "wires": wires,
        "available": available,
        "ratio": ratio(wires, available),
        "overflow": np.any([layers[name]["stored"] > layers[name]["capacity"] for name in members], axis=0),
    }
overflow = directions["H"]["overflow"] | directions["V"]["overflow"]

# Group the macros into rows
macros = []
for inst in block.getInsts():
    if inst.isBlock() and inst.isPlaced():
        macros.append({"name": inst.getName(), "box": microns(inst.getBBox())})
macros.sort(key=lambda macro: (macro["box"][1], macro["box"][0]))
rows = []
for macro in macros:
    if rows and macro["box"][1] < rows[-1]["top"]:
        rows[-1]["macros"].append(macro)
        rows[-1]["top"] = max(rows[-1]["top"], macro["box"][3])
    else:
        rows.append({"macros": [macro], "bottom": macro["box"][1], "top": macro["box"][3]})

# Number the macros
number = 0
for row in rows:
    row["macros"].sort(key=lambda macro: macro["box"][0])
    row["left"] = row["macros"][0]["box"][0]
    row["right"] = max(macro["box"][2] for macro in row["macros"])
    for macro in row["macros"]:
        macro["number"] = number
        print(f"congestion: macro {number} at ({macro['box'][0]:.2f}, {macro['box'][1]:.2f}) {macro['name']}")
        number += 1
print(f"congestion: {len(macros)} macros in {len(rows)} rows", flush=True)

# Lay out the channels
channels = []


def add_channel(name, x1, y1, x2, y2):
    if x2 - x1 > 0.01 and y2 - y1 > 0.01:
        channels.append({"name": name, "box": (x1, y1, x2, y2)})


if rows:
    array_left = min(row["left"] for row in rows)
    array_right = max(row["right"] for row in rows)
    if channel_names and len(channel_names) != len(rows) + 1:
        fail(f"{len(channel_names)} channel names for {len(rows) + 1} horizontal channels")
    if not channel_names:
        channel_names = ["south"] + [f"rows {k}-{k + 1}" for k in range(len(rows) - 1)] + ["north"]
    add_channel("west zone", core[0], core[1], array_left, core[3])
    add_channel("east zone", array_right, core[1], core[2], core[3])
    for k, name in enumerate(channel_names):
        bottom = rows[k - 1]["top"] if k > 0 else core[1]
        top = rows[k]["bottom"] if k < len(rows) else core[3]
        north = None
        # Split the strip above the last row at the lowest placement blockage
        # in it, which marks where the channel proper ends.
        if k == len(rows):
            strip_blockages = []
            for blockage in block.getBlockages():
                x1, y1, x2, y2 = microns(blockage.getBBox())
                if y1 >= bottom - 1 and y2 < top - 1 and x1 < array_right and x2 > array_left:
                    strip_blockages.append((y1, y2))
            if strip_blockages:
                north = min(strip_blockages)[1]
        if north is None:
            add_channel(name, array_left, bottom, array_right, top)
        else:
            add_channel(name, array_left, bottom, array_right, north)
            add_channel("north strip", array_left, north, array_right, top)
    for row in rows:
        for west, east in zip(row["macros"], row["macros"][1:]):
            add_channel(f"gap {west['number']}-{east['number']}", west["box"][2], row["bottom"],
                        east["box"][0], row["top"])
        if array_right - row["right"] > 1:
            add_channel(f"east of {row['macros'][-1]['number']}", row["right"], row["bottom"],
                        array_right, row["top"])
add_channel("core", *core)

# Measure each channel
for channel in channels:
    x1, y1, x2, y2 = channel["box"]
    columns = np.nonzero((x_centers >= x1) & (x_centers < x2))[0]
    lines = np.nonzero((y_centers >= y1) & (y_centers < y2))[0]
    channel["gcells"] = (len(columns), len(lines))
    cells = np.ix_(lines, columns)
    sources = [(key, direction["wires"], direction["available"]) for key, direction in directions.items()]
    sources += [(name, layer["wires"], layer["available"]) for name, layer in layers.items()]
    for key, wires, available in sources:
        peak = ratio(wires[cells], available[cells])
        peak = np.nanmax(peak) if np.any(~np.isnan(peak)) else None
        mean = wires[cells].sum() / available[cells].sum() if available[cells].sum() > 0 else None
        channel[key] = (mean, peak)
    channel["overflow"] = int(overflow[cells].sum())


# Write the tables as reStructuredText
def percent(value):
    if value is None:
        return "-"
    return "inf" if np.isinf(value) else f"{100 * value:.0f}"


def list_table(header, body):
    text = [".. list-table::", "   :header-rows: 1", ""]
    for line in [header] + body:
        text.append(f"   * - {line[0]}")
        text.extend(f"     - {cell}" for cell in line[1:])
    return "\n".join(text) + "\n"


summary = list_table(
    ["Channel", "Box (um)", "Width (um)", "Height (um)", "GCells",
     "H peak (%)", "H mean (%)", "V peak (%)", "V mean (%)", "Overflow"],
    [[channel["name"],
      "({:.1f}, {:.1f}) to ({:.1f}, {:.1f})".format(*channel["box"]),
      f"{channel['box'][2] - channel['box'][0]:.1f}",
      f"{channel['box'][3] - channel['box'][1]:.1f}",
      f"{channel['gcells'][0]} x {channel['gcells'][1]}",
      percent(channel["H"][1]), percent(channel["H"][0]),
      percent(channel["V"][1]), percent(channel["V"][0]),
      str(channel["overflow"])] for channel in channels])
per_layer = list_table(
    ["Channel"] + [f"{name} mean / peak (%)" for name in layers],
    [[channel["name"]] + [f"{percent(channel[name][0])} / {percent(channel[name][1])}" for name in layers]
     for channel in channels])
note = (f"Usage is the number of global-route wires over the tracks left to signal routing after "
        f"blockages, power straps, macro obstructions and the layer adjustment, as in the router's "
        f"congestion report. H sums {directions['H']['names']} and V sums {directions['V']['names']}. "
        f"The mean is taken over all tracks of a channel and the peak over its gcells. Overflow counts "
        f"the gcells in which a layer needs more tracks than it has. Macros are numbered south to north "
        f"and west to east, and a gcell belongs to a channel when its center lies inside it "
        f"({os.path.basename(odb_path)}, gcell {gcell_size:.2f} um).\n")
os.makedirs(os.path.dirname(os.path.abspath(table_path)), exist_ok=True)
with open(table_path, "w") as table:
    table.write(note + "\n" + summary + "\n" + per_layer)
print(summary + "\n" + per_layer, end="")
print(f"congestion: wrote {table_path}", flush=True)

# Set up the drawing layers
drawing = kdb.Layout()
drawing.dbu = 0.001
top_cell = drawing.create_cell("CONGESTION")
heat_colors = [0xffffcc, 0xffeda0, 0xfed976, 0xfeb24c, 0xfd8d3c,
               0xfc4e2a, 0xe31a1c, 0xbd0026, 0x800026, 0x4d0013, 0xff00ff, 0xc8c8c8]
heat_layers = [drawing.layer(index + 1, 0) for index in range(len(heat_colors))]
styles = {
    "die": (drawing.layer(30, 0), 0x000000, 1, 1),
    "macro": (drawing.layer(31, 0), 0x000000, 1, 2),
    "channel": (drawing.layer(32, 0), 0x0040ff, 1, 2),
    "overflow": (drawing.layer(33, 0), 0xff00ff, 1, 3),
    "halo": (drawing.layer(34, 0), 0xffffff, 0, 0),
    "text": (drawing.layer(35, 0), 0x000000, 0, 0),
}
regions = {layer: kdb.Region() for layer in heat_layers + [style[0] for style in styles.values()]}
font = kdb.TextGenerator.default_generator()
text_height = (die[3] - die[1]) / 36


def box(x1, y1, x2, y2):
    return kdb.Box(round(x1 * 1000), round(y1 * 1000), round(x2 * 1000), round(y2 * 1000))


def label(text, x, y, height, vertical=False, centerd=True):
    shape = font.text(text.upper(), drawing.dbu, height)
    if vertical:
        shape.transform(kdb.Trans.R90)
    bounds = shape.bbox()
    if centerd:
        shape.move(round(x * 1000) - bounds.center().x, round(y * 1000) - bounds.center().y)
    else:
        shape.move(round(x * 1000) - bounds.left, round(y * 1000) - bounds.bottom)
    regions[styles["halo"][0]].insert(shape.sized(round(height * 150)))
    regions[styles["text"][0]].insert(shape)


# Draw one panel per direction
panel_step = 1.05 * (die[2] - die[0])
for panel, key in enumerate(("H", "V")):
    offset = panel * panel_step
    direction = directions[key]
    with np.errstate(invalid="ignore"):
        bins = np.where(np.isnan(direction["ratio"]), 11,
                        np.where(direction["ratio"] > 1, 10, np.minimum(np.floor(direction["ratio"] * 10), 9)))
    for y in range(y_count):
        for x in range(x_count):
            regions[heat_layers[int(bins[y, x])]].insert(
                box(x_edges[x] + offset, y_edges[y], x_edges[x + 1] + offset, y_edges[y + 1]))
    regions[styles["die"][0]].insert(box(die[0] + offset, die[1], die[2] + offset, die[3]))

    # Ring the overflow gcells
    reach = 2 * gcell_size
    for y, x in zip(*np.nonzero(direction["overflow"])):
        regions[styles["overflow"][0]].insert(box(x_edges[x] - reach + offset, y_edges[y] - reach,
                                                  x_edges[x + 1] + reach + offset, y_edges[y + 1] + reach))

    # Outline and label the macros and channels
    for macro in macros:
        x1, y1, x2, y2 = macro["box"]
        regions[styles["macro"][0]].insert(box(x1 + offset, y1, x2 + offset, y2))
        label(f"macro {macro['number']}", (x1 + x2) / 2 + offset, (y1 + y2) / 2, text_height)
    for channel in channels:
        if channel["name"] == "core":
            continue
        x1, y1, x2, y2 = channel["box"]
        regions[styles["channel"][0]].insert(box(x1 + offset, y1, x2 + offset, y2))
        mean, peak = channel[key]
        height = min(text_height, 0.6 * min(x2 - x1, y2 - y1))
        label(f"{channel['name']} {percent(mean)}/{percent(peak)}", (x1 + x2) / 2 + offset, (y1 + y2) / 2,
              height, vertical=(y2 - y1) > (x2 - x1))
    title = "horizontal" if key == "H" else "vertical"
    label(f"{title} ({direction['names']}) mean/peak %", die[0] + offset, die[3] + text_height,
          1.2 * text_height, centerd=False)

# Draw the legend under the panels
legend_size = 1.5 * text_height
legend_y = die[1] - 2.5 * legend_size
legend_names = [f"{10 * index}-{10 * index + 10}" for index in range(10)] + [">100", "blocked"]
for index, layer in enumerate(heat_layers):
    x = die[0] + index * 3 * legend_size
    regions[layer].insert(box(x, legend_y, x + legend_size, legend_y + legend_size))
    regions[styles["die"][0]].insert(box(x, legend_y, x + legend_size, legend_y + legend_size))
    label(legend_names[index], x + legend_size / 2, legend_y - 0.9 * text_height, 0.8 * text_height)
label(f"% of free tracks used, {os.path.basename(odb_path)}",
      die[0] + len(heat_layers) * 3 * legend_size, legend_y + legend_size / 4, text_height, centerd=False)
# Merge the gcells of each color, but not the labels, whose merged halos
# render with hairline gaps.
for layer, region in regions.items():
    top_cell.shapes(layer).insert(region.merged() if layer in heat_layers else region)

# Render without a display
view = lay.LayoutView()
view.show_layout(drawing, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
colors = {layer: (color, 0, 0) for layer, color in zip(heat_layers, heat_colors)}
colors.update({style[0]: style[1:] for style in styles.values()})
for layer in heat_layers + [style[0] for style in styles.values()]:
    color, dither, width = colors[layer]
    info = drawing.get_info(layer)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
bounds = top_cell.bbox()
image_width = 3000
image_height = round(image_width * bounds.height() / bounds.width()) + 40
os.makedirs(os.path.dirname(os.path.abspath(png_path)), exist_ok=True)
view.save_image(png_path, image_width, image_height)
if not os.path.isfile(png_path) or os.path.getsize(png_path) == 0:
    fail(f"no image written to {png_path}")
print(f"congestion: wrote {png_path} ({image_width} x {image_height})", flush=True)
