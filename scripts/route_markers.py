# Router markers by region, cell and net

import argparse
import collections
import os
import re
import struct
import sys
import zlib

import numpy
import odb


def fail(message):
    sys.exit(f"route markers: {message}")


def say(message):
    print(f"route markers: {message}", flush=True)


def parse_report(path, layer_names):
    violation = re.compile(r"^violation type: (.+?)\s*$")
    sources = re.compile(r"^\s+srcs:(.*)$")
    comment = re.compile(r"^\s+comment:.*$")
    number = r"(-?\d+(?:\.\d+)?)"
    box = re.compile(
        rf"^\s+bbox = \(\s*{number},\s*{number}\s*\) - \(\s*{number},\s*{number}\s*\) on Layer (\S+)\s*$"
    )
    markers = []
    current = None
    with open(path) as report:
        for line_number, line in enumerate(report, 1):
            where = f"{path}:{line_number}"
            if not line.strip():
                continue
            match = violation.match(line)
            if match:
                if current is not None:
                    fail(f"{where}: marker without a box before this line")
                current = {"type": match.group(1), "nets": []}
                continue
            if current is None:
                fail(f"{where}: line outside a marker: {line.rstrip()}")
            match = sources.match(line)
            if match:
                for token in match.group(1).split():
                    kind, _, name = token.partition(":")
                    if kind == "net" and name:
                        current["nets"].append(name)
                    elif kind != "inst" or not name:
                        fail(f"{where}: unknown source {token}")
                continue
            if comment.match(line):
                continue
            match = box.match(line)
            if match:
                x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
                layer = match.group(5)
                if layer not in layer_names:
                    fail(f"{where}: unknown layer {layer}")
                if x1 < x0 or y1 < y0:
                    fail(f"{where}: box corners out of order")
                current.update(box=(x0, y0, x1, y1), layer=layer)
                markers.append(current)
                current = None
                continue
            fail(f"{where}: cannot parse: {line.rstrip()}")
    if current is not None:
        fail(f"{path}: last marker has no box")
    return markers


def table(title, header, rows, note=None):
    print()
    print(title)
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    for index, row in enumerate(cells):
        first = row[0].ljust(widths[0])
        rest = [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        print("  " + "  ".join([first] + rest))
        if index == 0:
            print("  " + "  ".join("-" * width for width in widths))
    if note:
        print("  " + note)


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", header))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


parser = argparse.ArgumentParser(description="Count router markers by region, cell type, net class and layer.")
parser.add_argument("database", help="routed .odb that keeps the global router's grid")
parser.add_argument("report", help="router marker report (detailed_route -output_drc)")
parser.add_argument("--face", type=float, default=3.0, help="width in um of the strip on each side of an SRAM pin edge")
parser.add_argument("--strap-layer", default="M7", help="layer whose power straps are measured against its tracks")
parser.add_argument("--image", help="PNG of the markers over the macros and the cell density")
arguments = parser.parse_args()

for path in (arguments.database, arguments.report):
    if not os.path.isfile(path):
        fail(f"missing input {path}")

# Read the database
say(f"reading {arguments.database}")
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
if database.getChip() is None:
    fail(f"{arguments.database} holds no block")
block = database.getChip().getBlock()
tech = database.getTech()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
routing_layers = [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"]
layer_names = {layer.getName() for layer in tech.getLayers()}

# Read the marker report
markers = parse_report(arguments.report, layer_names)
say(f"{len(markers)} markers in {arguments.report}")
category = block.findMarkerCategory("DRC")
if category is not None:
    if category.getMarkerCount() != len(markers):
        fail(f"the database holds {category.getMarkerCount()} router markers, the report {len(markers)}")
    say(f"the database holds the same {len(markers)} markers")

# Find the macro rows
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if len(macros) < 2:
    fail("fewer than two macros, so no channel to measure")
middle = (core.yMin() + core.yMax()) / 2
north = [inst for inst in macros if (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 > middle]
south = [inst for inst in macros if inst not in north]
if not north or not south:
    fail("the macros do not form a north and a south row")
row_west = min(inst.getBBox().xMin() for inst in macros)
row_east = max(inst.getBBox().xMax() for inst in macros)
channel_bottom = max(inst.getBBox().yMax() for inst in south)
channel_top = min(inst.getBBox().yMin() for inst in north)
north_top = max(inst.getBBox().yMax() for inst in north)
south_bottom = min(inst.getBBox().yMin() for inst in south)
say(f"{len(north)} macros north, {len(south)} south, rows from x = {row_west / units:.2f} to {row_east / units:.2f} um, "
    f"channel from y = {channel_bottom / units:.2f} to {channel_top / units:.2f} um")

# Find each macro's pin edge
face = int(arguments.face * units)
face_boxes = []
for inst in macros:
    box = inst.getBBox()
    centres = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        centres.append(((pin.xMin() + pin.xMax()) / 2, (pin.yMin() + pin.yMax()) / 2))
    if not centres:
        continue
    distances = {
        "west": sum(x - box.xMin() for x, _ in centres),
        "east": sum(box.xMax() - x for x, _ in centres),
        "south": sum(y - box.yMin() for _, y in centres),
        "north": sum(box.yMax() - y for _, y in centres),
    }
    edge = min(distances, key=distances.get)
    if edge in ("west", "east"):
        x = box.xMin() if edge == "west" else box.xMax()
        face_boxes.append((x - face, box.yMin(), x + face, box.yMax()))
    else:
        y = box.yMin() if edge == "south" else box.yMax()
        face_boxes.append((box.xMin(), y - face, box.xMax(), y + face))

# Find the pin channels between neighbouring macros
pin_channels = []
for row in (north, south):
    ordered = sorted(row, key=lambda inst: inst.getBBox().xMin())
    for left, right in zip(ordered, ordered[1:]):
        a, b = left.getBBox(), right.getBBox()
        if b.xMin() - a.xMax() >= units:
            pin_channels.append((a.xMax(), max(a.yMin(), b.yMin()), b.xMin(), min(a.yMax(), b.yMax())))

# Find the bus bands from the held standard cells
held = [inst for inst in block.getInsts()
        if inst.getPlacementStatus() == "FIRM" and not inst.getMaster().isBlock()]
bands = {}
for name, side in (("bus band north", lambda y: y > middle), ("bus band south", lambda y: y <= middle)):
    boxes = [inst.getBBox() for inst in held if side((inst.getBBox().yMin() + inst.getBBox().yMax()) / 2)]
    if boxes:
        bands[name] = (min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
                       max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))
for name, box in bands.items():
    say(f"{name}: x {box[0] / units:.2f} to {box[2] / units:.2f} um, y {box[1] / units:.2f} to {box[3] / units:.2f} um")

# Give each point the first region that holds it
regions = ["pin faces", "pin channels", "over SRAMs", "bus band north", "bus band south", "central channel",
           "north edge", "south edge", "west end", "east end", "north-west corner", "south-west corner",
           "north-east corner", "south-east corner", "elsewhere"]
label = {name: index for index, name in enumerate(regions)}


def classify(x, y):
    result = numpy.full(x.shape, label["elsewhere"], dtype=numpy.int8)
    free = numpy.ones(x.shape, dtype=bool)

    def claim(name, mask):
        mask &= free
        result[mask] = label[name]
        free[mask] = False

    def inside(box):
        return (x >= box[0]) & (x < box[2]) & (y >= box[1]) & (y < box[3])

    for box in face_boxes:
        claim("pin faces", inside(box))
    for box in pin_channels:
        claim("pin channels", inside(box))
    for inst in macros:
        box = inst.getBBox()
        claim("over SRAMs", inside((box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    for name, box in bands.items():
        claim(name, inside(box))
    within_rows = (x >= row_west) & (x < row_east)
    in_channel = (y >= channel_bottom) & (y < channel_top)
    claim("central channel", within_rows & in_channel)
    claim("north edge", within_rows & (y >= north_top))
    claim("south edge", within_rows & (y < south_bottom))
    claim("west end", (x < row_west) & in_channel)
    claim("east end", (x >= row_east) & in_channel)
    claim("north-west corner", (x < row_west) & (y >= channel_top))
    claim("south-west corner", (x < row_west) & (y < channel_bottom))
    claim("north-east corner", (x >= row_east) & (y >= channel_top))
    claim("south-east corner", (x >= row_east) & (y < channel_bottom))
    return result


# Rasterize rows and cells on the site grid
rows_of_block = list(block.getRows())
if not rows_of_block:
    fail(f"{arguments.database} has no rows")
first_row = rows_of_block[0].getBBox()
site_width = rows_of_block[0].getSite().getWidth()
row_height = rows_of_block[0].getSite().getHeight()
origin_x = die.xMin() - (site_width - (first_row.xMin() - die.xMin()) % site_width) % site_width
origin_y = die.yMin() - (row_height - (first_row.yMin() - die.yMin()) % row_height) % row_height
columns = (die.xMax() - origin_x + site_width - 1) // site_width
lines = (die.yMax() - origin_y + row_height - 1) // row_height
placeable = numpy.zeros((lines, columns), dtype=bool)
occupied = numpy.zeros((lines, columns), dtype=bool)


def raster_slice(box):
    x0 = (box.xMin() - origin_x) // site_width
    x1 = (box.xMax() - origin_x + site_width - 1) // site_width
    y0 = (box.yMin() - origin_y) // row_height
    y1 = (box.yMax() - origin_y + row_height - 1) // row_height
    return slice(y0, y1), slice(x0, x1)


for row in rows_of_block:
    placeable[raster_slice(row.getBBox())] = True
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
for inst in cells:
    occupied[raster_slice(inst.getBBox())] = True
site_x = origin_x + (numpy.arange(columns) + 0.5) * site_width
site_y = origin_y + (numpy.arange(lines) + 0.5) * row_height
site_centre_x, site_centre_y = numpy.meshgrid(site_x, site_y)
site_region = classify(site_centre_x, site_centre_y)
region_area = numpy.bincount(site_region.ravel(), minlength=len(regions)) * site_width * row_height / units**2
region_free = numpy.bincount(site_region[placeable], minlength=len(regions)) * site_width * row_height / units**2
region_used = numpy.bincount(site_region[placeable & occupied], minlength=len(regions)) * site_width * row_height / units**2
say(f"{len(cells)} standard cells on {placeable.sum() * site_width * row_height / units**2:.0f} um2 of rows")

# Count the cells by region and type
cell_x = numpy.array([(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in cells])
cell_y = numpy.array([(inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 for inst in cells])
cell_region = classify(cell_x, cell_y)
is_tap = numpy.array([inst.getMaster().getType() == "CORE_WELLTAP" for inst in cells])
region_cells = numpy.bincount(cell_region[~is_tap], minlength=len(regions))
cell_boxes = numpy.array([(inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax())
                          for inst in cells])


def function_of(master_name):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master_name)


cell_function = [function_of(inst.getMaster().getName()) for inst in cells]
functions = sorted(set(cell_function))
function_index = {name: index for index, name in enumerate(functions)}
cell_function_index = numpy.array([function_index[name] for name in cell_function])
function_count = numpy.bincount(cell_function_index, minlength=len(functions))

# Place the markers
marker_box = numpy.array([[value * units for value in marker["box"]] for marker in markers]).reshape(-1, 4)
marker_x = (marker_box[:, 0] + marker_box[:, 2]) / 2
marker_y = (marker_box[:, 1] + marker_box[:, 3]) / 2
marker_region = classify(marker_x, marker_y)
marker_layer = [marker["layer"] for marker in markers]
lower_layers = {"M1", "V1", "M2", "V2", "M3"}

# Find the cells under each marker
marked_any = numpy.zeros(len(cells), dtype=bool)
marked_lower = numpy.zeros(len(cells), dtype=bool)
markers_over = collections.Counter()
for index, (x0, y0, x1, y1) in enumerate(marker_box):
    hits = numpy.nonzero((cell_boxes[:, 0] < x1) & (cell_boxes[:, 2] > x0)
                         & (cell_boxes[:, 1] < y1) & (cell_boxes[:, 3] > y0))[0]
    marked_any[hits] = True
    if marker_layer[index] in lower_layers:
        marked_lower[hits] = True
    for name in {functions[cell_function_index[hit]] for hit in hits}:
        markers_over[name] += 1
say(f"{marked_any.sum()} cells lie under a marker")

# Class the nets
say("classing the nets")
buffer_master = re.compile(r"^(BUF|INV|HB)")
scan_ports = re.compile(r"^(scan_in|scan_out|scan_en)\b")
net_class = {}
si_nets = set()


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(nets, depth=4):
    reached = {net.getName() for net in nets}
    frontier = list(nets)
    for _ in range(depth):
        following = []
        for net in frontier:
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if not buffer_master.match(inst.getMaster().getName()):
                    continue
                for other in inst.getITerms():
                    other_net = other.getNet()
                    if other_net is None or other_net.getSigType() in ("POWER", "GROUND"):
                        continue
                    if other_net.getName() not in reached:
                        reached.add(other_net.getName())
                        following.append(other_net)
        frontier = following
    return reached


def port_nets(pattern):
    nets = []
    for bterm in block.getBTerms():
        if pattern.match(bterm.getName()) and bterm.getNet() is not None:
            nets.append(bterm.getNet())
    return nets


bus_nets = through_buffers(port_nets(re.compile(r"^fbus_")))
raster_nets = through_buffers(port_nets(re.compile(r"^s_raster_")))
scan_port_nets = through_buffers(port_nets(scan_ports))
# A net takes the first class that fits, in this order. Most flop outputs
# also feed the next scan input, so only nets with nothing but scan inputs
# on them count as scan.
signal_nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
for net in signal_nets:
    name = net.getName()
    iterms = list(net.getITerms())
    driver = driver_of(net)
    driver_inst = driver.getInst() if driver is not None else None
    loads = [iterm for iterm in iterms if iterm.isInputSignal()]
    joins_si = any(iterm.getMTerm().getName() == "SI" for iterm in loads)
    if joins_si:
        si_nets.add(name)
    if net.getSigType() == "CLOCK" or name.startswith("clknet"):
        kind = "clock"
    elif name in bus_nets or (driver_inst is not None and driver_inst.getName().startswith("u_fbus.")):
        kind = "through-bus"
    elif name in raster_nets:
        kind = "raster input"
    elif driver is not None and driver_inst.getMaster().isBlock() and driver.getMTerm().getName().startswith("rd_out"):
        kind = "SRAM read data"
    elif any(iterm.getInst().getMaster().isBlock() for iterm in loads):
        kind = "SRAM inputs"
    elif name in scan_port_nets or (joins_si and all(iterm.getMTerm().getName() == "SI" for iterm in loads)):
        kind = "scan"
    elif driver_inst is not None and "u_crossbar" in driver_inst.getName():
        kind = "crossbar"
    else:
        kind = "other"
    net_class[name] = kind
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        net_class[net.getName()] = "supply"
classes = ["clock", "through-bus", "raster input", "SRAM read data", "SRAM inputs", "scan", "crossbar", "other", "supply"]

# Walk the routed wires
say("walking the routed wires")
segments = {layer.getName(): [] for layer in routing_layers}
net_wire = collections.Counter()
path = odb.dbWirePath()
shape = odb.dbWirePathShape()
for net in signal_nets:
    wire = net.getWire()
    if wire is None:
        continue
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    length = 0
    while walker.getNextPath(path):
        previous = path.point
        while walker.getNextShape(shape):
            point = shape.point
            if not shape.shape.isVia():
                x0, x1 = sorted((previous.x(), point.x()))
                y0, y1 = sorted((previous.y(), point.y()))
                if x1 > x0 or y1 > y0:
                    segments[shape.layer.getName()].append((x0, y0, x1, y1))
                    length += (x1 - x0) + (y1 - y0)
            previous = point
    net_wire[net.getName()] = length
say(f"{sum(net_wire.values()) / units / 1000:.1f} mm of routed wire")

# Read the global-route grid
grid = block.getGCellGrid()
if grid is None:
    fail(f"{arguments.database} holds no global-route grid")
grid_x = list(grid.getGridX())
grid_y = list(grid.getGridY())
if len(grid_x) < 2 or len(grid_y) < 2:
    fail(f"{arguments.database} has an empty global-route grid")
step_x = grid_x[1] - grid_x[0]
step_y = grid_y[1] - grid_y[0]
used_layers = [layer for layer in routing_layers if any(segments[layer.getName()])]
capacity = {}
usage = {}
for layer in used_layers:
    capacity[layer.getName()] = numpy.array([[grid.getCapacity(layer, i, j) for i in range(len(grid_x))]
                                             for j in range(len(grid_y))])
    usage[layer.getName()] = numpy.array([[grid.getUsage(layer, i, j) for i in range(len(grid_x))]
                                          for j in range(len(grid_y))])
if not used_layers or sum(capacity[name].sum() for name in capacity) == 0:
    fail(f"{arguments.database} holds no global-route capacity")
centre_x, centre_y = numpy.meshgrid(numpy.array(grid_x) + step_x / 2, numpy.array(grid_y) + step_y / 2)
gcell_region = classify(centre_x, centre_y)

# Put the wire into global-route cells
wire_in_gcell = {}
for layer in used_layers:
    name = layer.getName()
    wire_in_gcell[name] = numpy.zeros((len(grid_y), len(grid_x)))
    pieces = numpy.array(segments[name], dtype=numpy.int64)
    horizontal = pieces[:, 2] - pieces[:, 0] >= pieces[:, 3] - pieces[:, 1]
    for along, start, end, across in ((horizontal, 0, 2, 1), (~horizontal, 1, 3, 0)):
        part = pieces[along]
        if start == 0:
            step_along, step_across, origin_along, origin_across = step_x, step_y, grid_x[0], grid_y[0]
        else:
            step_along, step_across, origin_along, origin_across = step_y, step_x, grid_y[0], grid_x[0]
        first = (part[:, start] - origin_along) // step_along
        last = numpy.maximum(first, (part[:, end] - 1 - origin_along) // step_along)
        count = last - first + 1
        owner = numpy.repeat(numpy.arange(len(part)), count)
        cell = numpy.repeat(first, count) + numpy.arange(count.sum()) - numpy.repeat(numpy.cumsum(count) - count, count)
        low = numpy.maximum(part[owner, start], origin_along + cell * step_along)
        high = numpy.minimum(part[owner, end], origin_along + (cell + 1) * step_along)
        other = (part[owner, across] - origin_across) // step_across
        columns_index, lines_index = (cell, other) if start == 0 else (other, cell)
        columns_index = numpy.clip(columns_index, 0, len(grid_x) - 1)
        lines_index = numpy.clip(lines_index, 0, len(grid_y) - 1)
        numpy.add.at(wire_in_gcell[name], (lines_index, columns_index), numpy.maximum(high - low, 0))

# Report markers by type and layer
marker_layers = [layer.getName() for layer in tech.getLayers() if layer.getName() in set(marker_layer)]
types = sorted({marker["type"] for marker in markers})
by_type_layer = collections.Counter((marker["type"], marker["layer"]) for marker in markers)
table("Markers by type and layer", ["type"] + marker_layers + ["total"],
      [[kind] + [by_type_layer[(kind, layer)] for layer in marker_layers]
       + [sum(by_type_layer[(kind, layer)] for layer in marker_layers)] for kind in types]
      + [["total"] + [marker_layer.count(layer) for layer in marker_layers] + [len(markers)]])

# Report markers, density and layer use by region
shown = [index for index in range(len(regions)) if region_area[index] > 0 or (marker_region == index).any()]
region_markers = numpy.bincount(marker_region, minlength=len(regions))
rows = []
for index in shown:
    rows.append([regions[index], f"{region_area[index]:.0f}", f"{region_free[index]:.0f}",
                 region_cells[index], percent(region_used[index], region_free[index]),
                 region_markers[index], percent(region_markers[index], len(markers)),
                 f"{1000.0 * region_markers[index] / region_area[index]:.1f}" if region_area[index] else "-",
                 f"{1000.0 * region_markers[index] / region_cells[index]:.1f}" if region_cells[index] else "-"])
rows.append(["total", f"{region_area.sum():.0f}", f"{region_free.sum():.0f}", region_cells.sum(),
             percent(region_used.sum(), region_free.sum()), len(markers), "100.0",
             f"{1000.0 * len(markers) / region_area.sum():.1f}", f"{1000.0 * len(markers) / region_cells.sum():.1f}"])
table("Markers and cell density by region",
      ["region", "area um2", "rows um2", "cells", "density %", "markers", "share %", "per 1000 um2", "per 1000 cells"],
      rows, "Density is standard-cell area, taps included, over row area. Cells exclude taps.")

layer_names_used = [layer.getName() for layer in used_layers]
rows = []
for index in shown:
    mask = gcell_region == index
    row = [regions[index]]
    for name in layer_names_used:
        row.append(percent(usage[name][mask].sum(), capacity[name][mask].sum()))
    rows.append(row)
rows.append(["total"] + [percent(usage[name].sum(), capacity[name].sum()) for name in layer_names_used])
table("Global-route usage by region, % of tracks", ["region"] + layer_names_used, rows,
      "Usage as the global router stored it: wires, blocked tracks and the layer adjustments.")


def track_length(layer, mask):
    extent = step_x if layer.getDirection() == "HORIZONTAL" else step_y
    return capacity[layer.getName()][mask].sum() * extent


everywhere = numpy.ones(gcell_region.shape, dtype=bool)
rows = []
for index in shown:
    mask = gcell_region == index
    rows.append([regions[index]] + [percent(wire_in_gcell[layer.getName()][mask].sum(), track_length(layer, mask))
                                    for layer in used_layers])
rows.append(["total"] + [percent(wire_in_gcell[layer.getName()].sum(), track_length(layer, everywhere))
                         for layer in used_layers])
table("Routed wire by region, % of track length", ["region"] + layer_names_used, rows)

rows = []
for index in shown:
    mask = gcell_region == index
    rows.append([regions[index]] + [f"{wire_in_gcell[name][mask].sum() / units / 1000:.1f}" for name in layer_names_used])
rows.append(["total"] + [f"{wire_in_gcell[name].sum() / units / 1000:.1f}" for name in layer_names_used])
table("Routed wire by region, mm", ["region"] + layer_names_used, rows)

rows = []
for index in shown:
    here = [marker_layer[i] for i in numpy.nonzero(marker_region == index)[0]]
    rows.append([regions[index]] + [here.count(layer) for layer in marker_layers] + [len(here)])
table("Markers by region and layer", ["region"] + marker_layers + ["total"], rows)

# Report markers against the local cell density
tile = 10 * units
tile_columns = int((die.xMax() - die.xMin()) // tile) + 1
tile_lines = int((die.yMax() - die.yMin()) // tile) + 1
site_tile = (((site_centre_y - die.yMin()) // tile).astype(int) * tile_columns
             + ((site_centre_x - die.xMin()) // tile).astype(int))
tile_rows = numpy.bincount(site_tile[placeable], minlength=tile_columns * tile_lines)
tile_used = numpy.bincount(site_tile[placeable & occupied], minlength=tile_columns * tile_lines)
cell_tile = (((cell_y - die.yMin()) // tile).astype(int) * tile_columns + ((cell_x - die.xMin()) // tile).astype(int))
tile_cells = numpy.bincount(cell_tile[~is_tap], minlength=tile_columns * tile_lines)
marker_tile = (((marker_y - die.yMin()) // tile).astype(int) * tile_columns
               + ((marker_x - die.xMin()) // tile).astype(int))
tile_markers = numpy.bincount(numpy.clip(marker_tile, 0, tile_columns * tile_lines - 1),
                              minlength=tile_columns * tile_lines)
tile_density = numpy.where(tile_rows > 0, tile_used / numpy.maximum(tile_rows, 1), -1)
steps = [0.0, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 1.01]
rows = []
for low, high in zip(steps, steps[1:]):
    chosen = (tile_density >= low) & (tile_density < high) & (tile_rows * site_width * row_height >= 0.5 * tile * tile)
    row_area = tile_rows[chosen].sum() * site_width * row_height / units**2
    rows.append([f"{100 * low:.0f} to {min(100, 100 * high):.0f}", chosen.sum(), tile_cells[chosen].sum(),
                 tile_markers[chosen].sum(),
                 f"{1000.0 * tile_markers[chosen].sum() / tile_cells[chosen].sum():.1f}" if tile_cells[chosen].sum() else "-",
                 f"{1000.0 * tile_markers[chosen].sum() / row_area:.1f}" if row_area else "-"])
table("Markers by cell density of 10 um tiles",
      ["density %", "tiles", "cells", "markers", "per 1000 cells", "per 1000 um2 of rows"], rows,
      "Only tiles at least half covered by rows are counted.")

# Report the cell types under the markers
average = marked_any.sum() / len(cells)
rows_by_count = []
for index, name in enumerate(functions):
    members = cell_function_index == index
    hit = marked_any[members].sum()
    if hit == 0:
        continue
    rate = hit / function_count[index]
    rows_by_count.append((hit, rate, name, function_count[index], marked_lower[members].sum()))
header = ["cell", "cells", "under a marker", "rate %", "x average", "rate M1-M3 %", "markers over"]


def cell_row(entry):
    hit, rate, name, count, lower = entry
    return [name, count, hit, f"{100 * rate:.1f}", f"{rate / average:.1f}", percent(lower, count), markers_over[name]]


table("Cell types under markers, most cells first", header,
      [cell_row(entry) for entry in sorted(rows_by_count, reverse=True)[:15]],
      f"All {len(cells)} standard cells: {marked_any.sum()} under a marker, {100 * average:.2f}%, "
      f"{percent(marked_lower.sum(), len(cells))}% under one on M1 to M3.")
table("Cell types under markers, highest rate first (100 cells or more)", header,
      [cell_row(entry) for entry in sorted(rows_by_count, key=lambda entry: -entry[1]) if entry[3] >= 100][:12])

# Report the net classes
class_nets = collections.Counter(net_class.values())
class_wire = collections.Counter()
for name, length in net_wire.items():
    class_wire[net_class[name]] += length
class_markers = collections.Counter()
class_marked_nets = collections.defaultdict(set)
only_cells = 0
si_marked = set()
for marker in markers:
    kinds = set()
    for name in marker["nets"]:
        if name not in net_class:
            fail(f"marker net {name} is not in the database")
        kinds.add(net_class[name])
        class_marked_nets[net_class[name]].add(name)
        if name in si_nets:
            si_marked.add(name)
    for kind in kinds:
        class_markers[kind] += 1
    if not kinds:
        only_cells += 1
rows = []
for kind in classes:
    wire_mm = class_wire[kind] / units / 1000
    rows.append([kind, class_nets[kind], len(class_marked_nets[kind]),
                 percent(len(class_marked_nets[kind]), class_nets[kind]), class_markers[kind],
                 percent(class_markers[kind], len(markers)), f"{wire_mm:.1f}",
                 f"{class_markers[kind] / wire_mm:.2f}" if wire_mm else "-"])
rows.append(["cell only", "-", "-", "-", only_cells, percent(only_cells, len(markers)), "-", "-"])
rows.append(["joining an SI pin", len(si_nets), len(si_marked), percent(len(si_marked), len(si_nets)), "-", "-",
             f"{sum(net_wire[name] for name in si_nets) / units / 1000:.1f}", "-"])
table("Markers by net class", ["class", "nets", "nets marked", "rate %", "markers", "share %", "wire mm", "per mm"], rows,
      "A marker between nets of two classes counts in both. The last line crosses the classes.")

# Find the power shapes beside the supply markers
via_layers = {}
supply_boxes = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for special in net.getSWires():
        for piece in special.getWires():
            box = (piece.xMin(), piece.yMin(), piece.xMax(), piece.yMax())
            if piece.isVia():
                via = piece.getTechVia() or piece.getBlockVia()
                if via.getName() not in via_layers:
                    via_layers[via.getName()] = {part.getTechLayer().getName() for part in via.getBoxes()}
                for name in via_layers[via.getName()]:
                    supply_boxes[name].append(box + (0,))
            else:
                long_side = max(box[2] - box[0], box[3] - box[1])
                supply_boxes[piece.getTechLayer().getName()].append(box + (1 if long_side >= units else 0,))
supply_boxes = {name: numpy.array(boxes) for name, boxes in supply_boxes.items()}
reach = units // 10
beside = collections.Counter()
for index, marker in enumerate(markers):
    if not any(net_class.get(name) == "supply" for name in marker["nets"]):
        continue
    layer = marker["layer"]
    x0, y0, x1, y1 = marker_box[index]
    kind = "neither"
    if layer in supply_boxes:
        boxes = supply_boxes[layer]
        near = ((boxes[:, 0] <= x1 + reach) & (boxes[:, 2] >= x0 - reach)
                & (boxes[:, 1] <= y1 + reach) & (boxes[:, 3] >= y0 - reach))
        if (boxes[near, 4] == 1).any():
            kind = "strap or rail"
        elif near.any():
            kind = "via stack"
    beside[(kind, layer)] += 1
kinds_beside = ("via stack", "strap or rail", "neither")
supply_layers = [name for name in marker_layers if any(beside[(kind, name)] for kind in kinds_beside)]
table("Markers on supply nets by the power shape within 0.1 um", ["beside"] + supply_layers + ["total"],
      [[kind] + [beside[(kind, name)] for name in supply_layers] + [sum(beside[(kind, name)] for name in supply_layers)]
       for kind in kinds_beside],
      "A via stack is a power via or a power shape shorter than 1 um, a strap or rail is longer.")

# Measure the power straps against the strap layer's tracks
strap_name = arguments.strap_layer
strap_layer = tech.findLayer(strap_name)
if strap_layer is None or strap_layer.getType() != "ROUTING" or strap_layer.getDirection() != "VERTICAL":
    fail(f"{strap_name} is not a vertical routing layer")
straps = []
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for special in net.getSWires():
        for piece in special.getWires():
            if not piece.isVia() and piece.getTechLayer() == strap_layer:
                straps.append((piece.xMin(), piece.xMax(), piece.yMax() - piece.yMin()))
track_grid = block.findTrackGrid(strap_layer)
if track_grid is None:
    fail(f"no track grid on {strap_name}")
tracks = []
for pattern in range(track_grid.getNumGridPatternsX()):
    origin, count, step = track_grid.getGridPatternX(pattern)
    tracks.extend(origin + step * numpy.arange(count))
tracks = numpy.array(sorted(tracks))
half_width = strap_layer.getWidth() / 2
blocked = numpy.zeros(len(tracks), dtype=bool)
for low, high, length in straps:
    spacing = strap_layer.getSpacing(high - low, length)
    blocked |= (tracks + half_width + spacing > low) & (tracks - half_width - spacing < high)

# Compare the signal wire with the free tracks
ranges = [("whole width", die.xMin(), die.xMax()), ("SRAM rows", row_west, row_east)]
if bands:
    ranges.append(("bus bands", min(box[0] for box in bands.values()), max(box[2] for box in bands.values())))
gcell_centre_x = numpy.array(grid_x) + step_x / 2
gcell_centre_y = numpy.array(grid_y) + step_y / 2
channel_lines = (gcell_centre_y >= channel_bottom) & (gcell_centre_y < channel_top)
strap_wire = wire_in_gcell.get(strap_name, numpy.zeros((len(grid_y), len(grid_x))))
rows = []
for name, low, high in ranges:
    inside = (tracks >= low) & (tracks < high)
    free_tracks = (inside & ~blocked).sum()
    columns_in = (gcell_centre_x >= low) & (gcell_centre_x < high)
    wire_here = strap_wire[:, columns_in].sum()
    wire_channel = strap_wire[numpy.ix_(channel_lines, columns_in)].sum()
    global_use = percent(usage[strap_name][:, columns_in].sum(), capacity[strap_name][:, columns_in].sum()) \
        if strap_name in usage else "-"
    rows.append([name, f"{low / units:.1f} to {high / units:.1f}", inside.sum(), (inside & blocked).sum(),
                 percent((inside & blocked).sum(), inside.sum()), f"{wire_here / units / 1000:.1f}",
                 percent(wire_here, free_tracks * (die.yMax() - die.yMin())),
                 percent(wire_channel, free_tracks * (channel_top - channel_bottom)), global_use])
widths = sorted({round((high - low) / units, 3) for low, high, _ in straps})
table(f"{strap_name} straps against {strap_name} tracks",
      ["span", "x um", "tracks", "under straps", "share %", "wire mm", "wire % of free", "in channel %", "GRT use %"],
      rows, f"{len(straps)} straps {widths} um wide. A track is lost where a wire on it would break the "
      f"spacing to a strap.")

# Draw the markers over the macros and the cell density
if arguments.image:
    scale = 4.0
    width = int((die.xMax() - die.xMin()) / units * scale) + 1
    height = int((die.yMax() - die.yMin()) / units * scale) + 1
    pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def pixel_box(x0, y0, x1, y1):
        left = int((x0 - die.xMin()) / units * scale)
        right = max(left + 1, int((x1 - die.xMin()) / units * scale))
        top = int((die.yMax() - y1) / units * scale)
        bottom = max(top + 1, int((die.yMax() - y0) / units * scale))
        return slice(max(top, 0), min(bottom, height)), slice(max(left, 0), min(right, width))

    # Shade each square micron by its cell density
    bin_sites = max(1, units // site_width)
    bin_rows = max(1, units // row_height)
    trimmed_lines = lines // bin_rows * bin_rows
    trimmed_columns = columns // bin_sites * bin_sites
    filled = occupied[:trimmed_lines, :trimmed_columns].reshape(
        trimmed_lines // bin_rows, bin_rows, trimmed_columns // bin_sites, bin_sites).mean(axis=(1, 3))
    rows_there = placeable[:trimmed_lines, :trimmed_columns].reshape(
        trimmed_lines // bin_rows, bin_rows, trimmed_columns // bin_sites, bin_sites).any(axis=(1, 3))
    for j, i in zip(*numpy.nonzero(rows_there)):
        shade = int(235 - 130 * min(1.0, filled[j, i] / 0.7))
        x0 = origin_x + i * bin_sites * site_width
        y0 = origin_y + j * bin_rows * row_height
        pixels[pixel_box(x0, y0, x0 + bin_sites * site_width, y0 + bin_rows * row_height)] = (shade, shade, shade)

    # Draw the macros, their pin edges and the bands
    for inst in macros:
        box = inst.getBBox()
        pixels[pixel_box(box.xMin(), box.yMin(), box.xMax(), box.yMax())] = (60, 70, 90)
    for x0, y0, x1, y1 in face_boxes:
        centre_x0 = (x0 + x1) / 2 - units / 4
        centre_y0 = (y0 + y1) / 2 - units / 4
        if x1 - x0 < y1 - y0:
            pixels[pixel_box(centre_x0, y0, centre_x0 + units / 2, y1)] = (240, 170, 40)
        else:
            pixels[pixel_box(x0, centre_y0, x1, centre_y0 + units / 2)] = (240, 170, 40)
    for x0, y0, x1, y1 in bands.values():
        for edge in ((x0, y0, x1, y0 + units / 4), (x0, y1 - units / 4, x1, y1),
                     (x0, y0, x0 + units / 4, y1), (x1 - units / 4, y0, x1, y1)):
            pixels[pixel_box(*edge)] = (40, 90, 220)
    pixels[pixel_box(die.xMin(), die.yMin(), die.xMax(), die.yMin() + units / 4)] = (0, 0, 0)
    pixels[pixel_box(die.xMin(), die.yMax() - units / 4, die.xMax(), die.yMax())] = (0, 0, 0)
    pixels[pixel_box(die.xMin(), die.yMin(), die.xMin() + units / 4, die.yMax())] = (0, 0, 0)
    pixels[pixel_box(die.xMax() - units / 4, die.yMin(), die.xMax(), die.yMax())] = (0, 0, 0)

    # Mark each marker with a dot coloured by layer
    colours = {"M1": (220, 0, 0), "V1": (220, 0, 0), "M2": (220, 0, 0), "V2": (220, 0, 0),
               "M3": (255, 120, 0), "V3": (255, 120, 0), "M4": (200, 0, 200), "V4": (200, 0, 200)}
    radius = units * 0.4
    layer_count = collections.Counter(marker_layer)
    for index in numpy.argsort([-layer_count[layer] for layer in marker_layer], kind="stable"):
        colour = colours.get(marker_layer[index], (0, 150, 60))
        x, y = marker_x[index], marker_y[index]
        pixels[pixel_box(x - radius, y - radius, x + radius, y + radius)] = colour
    write_png(arguments.image, pixels)
    say(f"image {arguments.image}, {width} x {height} pixels")

say("done")
