# Floorplan picture of the routed top: openroad -python -exit scripts/floorplan_picture.py TOP_DB SLICE_DB PNG
import argparse
import os
import re
import struct
import sys
import zlib

import odb

UM_PER_PIXEL = 0.7
MARGIN = 12
PIN_DEPTH = 10
LABEL_SCALE = 3

PARTITION_MASTER = "uac_slice"
PARTITION_COUNT = 8
SRAM_MASTER = "fakeram_256x128"
SRAMS_PER_PARTITION = 3
STATIONS = ["south", "egress", "tap0", "tap1", "tap2", "tap3", "trunk"] + \
    [f"return{number}" for number in range(8)] + ["slice_reset"]
CLOCK_PREFIXES = ("clock_entry_", "clock_trunk_")

WHITE = (255, 255, 255)
DIE = (236, 236, 236)
DIE_EDGE = (64, 64, 64)
PARTITION = (170, 200, 232)
PARTITION_EDGE = (70, 110, 160)
SRAM = (30, 60, 110)
STATION = (245, 150, 30)
STATION_EDGE = (150, 80, 0)
MERGE = (130, 200, 120)
MERGE_EDGE = (50, 120, 50)
CLOCK = (230, 0, 0)
CLOCK_TAP = (230, 0, 230)
CLOCK_EDGE = (0, 0, 0)
SPARE = (0, 190, 255)
SPARE_EDGE = (0, 0, 0)
SPARE_NAME = re.compile(r"(spare_\d+_\d+)_")
PIN_COLOURS = {"south": (120, 40, 160), "north": (0, 130, 130), "west": (230, 0, 0), "east": (90, 90, 90)}
PIN_COLOUR_NAMES = {"south": "purple", "north": "teal", "west": "red", "east": "grey"}

DIGITS = {
    "0": ("111", "101", "101", "101", "111"),
    "1": ("010", "110", "010", "010", "111"),
    "2": ("111", "001", "111", "100", "111"),
    "3": ("111", "001", "111", "001", "111"),
    "4": ("101", "101", "111", "001", "001"),
    "5": ("111", "100", "111", "001", "111"),
    "6": ("111", "100", "111", "101", "111"),
    "7": ("111", "001", "001", "010", "010"),
    "8": ("111", "101", "111", "101", "111"),
    "9": ("111", "101", "111", "001", "111"),
}


def fail(message):
    sys.exit(f"{os.path.splitext(os.path.basename(sys.argv[0]))[0]}: {message}")


def load(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"no block in {path}")
    return db.getChip().getBlock()


class Canvas:
    def __init__(self, die, dbu, um_per_pixel=UM_PER_PIXEL):
        self.die = die
        self.dbu = dbu
        self.um_per_pixel = um_per_pixel
        self.die_width = round(die.dx() / dbu / um_per_pixel)
        self.die_height = round(die.dy() / dbu / um_per_pixel)
        self.width = self.die_width + 2 * MARGIN
        self.height = self.die_height + 2 * MARGIN
        self.pixels = bytearray(WHITE * (self.width * self.height))

    def column(self, x):
        return MARGIN + (x - self.die.xMin()) / self.dbu / self.um_per_pixel

    def row(self, y):
        return MARGIN + self.die_height - (y - self.die.yMin()) / self.dbu / self.um_per_pixel

    # Boxes smaller than the minimum grow about their centre, so thin fences and wires stay visible.
    def box(self, rect, minimum=1):
        left, right = self.column(rect.xMin()), self.column(rect.xMax())
        top, bottom = self.row(rect.yMax()), self.row(rect.yMin())
        return self.grow(left, top, right, bottom, minimum)

    def grow(self, left, top, right, bottom, minimum):
        if right - left < minimum:
            centre = (left + right) / 2
            left, right = centre - minimum / 2, centre + minimum / 2
        if bottom - top < minimum:
            centre = (top + bottom) / 2
            top, bottom = centre - minimum / 2, centre + minimum / 2
        return round(left), round(top), max(round(right), round(left) + 1), max(round(bottom), round(top) + 1)

    def fill(self, box, colour):
        left, top, right, bottom = box
        left, right = max(left, 0), min(right, self.width)
        top, bottom = max(top, 0), min(bottom, self.height)
        if left >= right:
            return
        span = bytes(colour) * (right - left)
        for row in range(top, bottom):
            start = (row * self.width + left) * 3
            self.pixels[start:start + len(span)] = span

    def outline(self, box, colour):
        left, top, right, bottom = box
        self.fill((left, top, right, top + 1), colour)
        self.fill((left, bottom - 1, right, bottom), colour)
        self.fill((left, top, left + 1, bottom), colour)
        self.fill((right - 1, top, right, bottom), colour)

    def mark(self, x, y, size, colour, edge=None):
        column, row = round(self.column(x)), round(self.row(y))
        box = (column - size // 2, row - size // 2, column - size // 2 + size, row - size // 2 + size)
        self.fill(box, colour)
        if edge:
            self.outline(box, edge)

    def label(self, x, y, text, colour):
        width = (4 * len(text) - 1) * LABEL_SCALE
        left = round(self.column(x)) - width // 2
        top = round(self.row(y)) - 5 * LABEL_SCALE // 2
        for index, digit in enumerate(text):
            for line, bits in enumerate(DIGITS[digit]):
                for bit, value in enumerate(bits):
                    if value == "1":
                        column = left + (4 * index + bit) * LABEL_SCALE
                        row = top + line * LABEL_SCALE
                        self.fill((column, row, column + LABEL_SCALE, row + LABEL_SCALE), colour)

    def write(self, path):
        stride = self.width * 3
        raw = b"".join(b"\x00" + bytes(self.pixels[row * stride:(row + 1) * stride]) for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) +
                      chunk(b"IEND", b""))


def sram_boxes(slice_block):
    boxes = [inst.getBBox() for inst in slice_block.getInsts() if inst.getMaster().getName() == SRAM_MASTER]
    if len(boxes) != SRAMS_PER_PARTITION:
        fail(f"{len(boxes)} {SRAM_MASTER} in {slice_block.getName()}, expected {SRAMS_PER_PARTITION}")
    return boxes


# The Python binding applies a transform to points only, so the box goes corner by corner.
def transformed(transform, box, origin):
    corners = []
    for x, y in ((box.xMin(), box.yMin()), (box.xMax(), box.yMax())):
        point = odb.Point(x - origin.xMin(), y - origin.yMin())
        transform.apply(point)
        corners.append((point.x(), point.y()))
    (x0, y0), (x1, y1) = corners
    return odb.Rect(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def wire_boxes(net):
    boxes = []
    wire = net.getWire()
    if wire is None:
        return boxes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                boxes.append(shape.shape.getBox())
    return boxes


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


# spare_<row>_<column>_<cell> grouped by cluster, each with the box around its cells
def spare_clusters(block):
    clusters = {}
    for inst in block.getInsts():
        match = SPARE_NAME.match(inst.getName())
        if match:
            clusters.setdefault(match.group(1), []).append(inst)
    boxes = {}
    for name, insts in clusters.items():
        cells = [inst.getBBox() for inst in insts]
        boxes[name] = odb.Rect(min(cell.xMin() for cell in cells), min(cell.yMin() for cell in cells),
                               max(cell.xMax() for cell in cells), max(cell.yMax() for cell in cells))
    return boxes, sum(len(insts) for insts in clusters.values())


def pin_edge(box, die):
    distances = {"south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(),
                 "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax()}
    return min(distances, key=distances.get)


# in_data, in_tag and in_valid read as in_*, a lone name stays as it is
def pin_groups(names):
    by_prefix = {}
    for name in sorted(names):
        by_prefix.setdefault(name.split("_")[0], []).append(name)
    return ", ".join(group[0] if len(group) == 1 else prefix + "_*" for prefix, group in sorted(by_prefix.items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_database")
    parser.add_argument("slice_database")
    parser.add_argument("png")
    args = parser.parse_args()

    block = load(args.top_database)
    slice_block = load(args.slice_database)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    canvas = Canvas(die, dbu)
    canvas.fill(canvas.box(die), DIE)

    # partitions and their SRAMs
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION_MASTER),
                        key=lambda inst: inst.getName())
    if len(partitions) != PARTITION_COUNT:
        fail(f"{len(partitions)} {PARTITION_MASTER} instances in {block.getName()}, expected {PARTITION_COUNT}")
    slice_die = slice_block.getDieArea()
    master = partitions[0].getMaster()
    if (master.getWidth(), master.getHeight()) != (slice_die.dx(), slice_die.dy()):
        fail(f"{PARTITION_MASTER} outline in the top differs from the partition database's die")
    srams = sram_boxes(slice_block)
    sram_count = 0
    for partition in partitions:
        outline = partition.getBBox()
        canvas.fill(canvas.box(outline), PARTITION)
        canvas.outline(canvas.box(outline), PARTITION_EDGE)
        transform = partition.getTransform()
        for sram in srams:
            placed = transformed(transform, sram, slice_die)
            if not (outline.xMin() <= placed.xMin() and placed.xMax() <= outline.xMax() and
                    outline.yMin() <= placed.yMin() and placed.yMax() <= outline.yMax()):
                fail(f"SRAM at {placed.xMin()} {placed.yMin()} falls outside {partition.getName()}")
            canvas.fill(canvas.box(placed), SRAM)
            sram_count += 1
        number = partition.getName()[len(partition.getName().rstrip("0123456789")):]
        if number:
            label_x = (outline.xMin() + outline.xMax()) // 2
            label_y = outline.yMin() + (outline.yMax() - outline.yMin()) // 4
            canvas.label(label_x, label_y, number, SRAM)
    if sram_count != PARTITION_COUNT * SRAMS_PER_PARTITION:
        fail(f"{sram_count} SRAMs placed, expected {PARTITION_COUNT * SRAMS_PER_PARTITION}")

    # The merge fence is removed before detailed placement, so its strip is taken from what bounds it.
    egress = block.findRegion("egress")
    if egress is None:
        fail("no egress region")
    pair_top = max(partition.getBBox().yMax() for partition in partitions)
    egress_low = min(boundary.yMin() for boundary in egress.getBoundaries())
    merge = block.findRegion("merge")
    if merge is not None:
        merge_boxes = list(merge.getBoundaries())
    else:
        merge_boxes = [odb.Rect(core.xMin(), pair_top, core.xMax(), egress_low)]
    for merge_box in merge_boxes:
        canvas.fill(canvas.box(merge_box), MERGE)
        canvas.outline(canvas.box(merge_box), MERGE_EDGE)

    # spine stations
    missing = [name for name in STATIONS if block.findRegion(name) is None]
    if missing:
        fail(f"no region for stations {' '.join(missing)}")
    for name in STATIONS:
        for boundary in block.findRegion(name).getBoundaries():
            canvas.fill(canvas.box(boundary, 3), STATION)
            canvas.outline(canvas.box(boundary, 3), STATION_EDGE)

    # clock entry, root, trunk and taps with their routed wires
    clock_cells = [inst for inst in block.getInsts() if inst.getName().startswith(CLOCK_PREFIXES)]
    if not clock_cells:
        fail("no clock_entry_* or clock_trunk_* cells")
    clock_names = {inst.getName() for inst in clock_cells}
    clock_nets = [block.findBTerm("clk").getNet()] if block.findBTerm("clk") else []
    taps = []
    for inst in clock_cells:
        net = output_net(inst)
        sinks = [iterm.getInst().getName() for iterm in net.getITerms() if iterm.isInputSignal()] if net else []
        if any(sink in clock_names for sink in sinks):
            clock_nets.append(net)
        else:
            taps.append(inst)
    tap_names = {inst.getName() for inst in taps}
    for net in clock_nets:
        for wire in wire_boxes(net):
            canvas.fill(canvas.box(wire, 3), CLOCK)
    # taps last, since a tap can sit on the trunk buffer that drives it
    clock_cells.sort(key=lambda inst: inst.getName() in tap_names)
    for inst in clock_cells:
        cell = inst.getBBox()
        x, y = (cell.xMin() + cell.xMax()) // 2, (cell.yMin() + cell.yMax()) // 2
        if inst.getName() in tap_names:
            canvas.mark(x, y, 9, CLOCK_TAP, CLOCK_EDGE)
        else:
            canvas.mark(x, y, 7, CLOCK, CLOCK_EDGE)

    # spare clusters of the spine
    spares, spare_cells = spare_clusters(block)
    for cluster in spares.values():
        canvas.fill(canvas.box(cluster, 7), SPARE)
        canvas.outline(canvas.box(cluster, 7), SPARE_EDGE)

    # pins, marked outside the die edge
    canvas.outline(canvas.box(die), DIE_EDGE)
    names_by_edge = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            pin = bpin.getBBox()
            edge = pin_edge(pin, die)
            names_by_edge.setdefault(edge, set()).add(bterm.getName().split("[")[0])
            left, top, right, bottom = canvas.box(pin)
            if edge == "south":
                box = (left, canvas.height - MARGIN, right, canvas.height - MARGIN + PIN_DEPTH)
            elif edge == "north":
                box = (left, MARGIN - PIN_DEPTH, right, MARGIN)
            elif edge == "west":
                box = (MARGIN - PIN_DEPTH, top - 1, MARGIN, bottom + 1)
            else:
                box = (canvas.width - MARGIN, top - 1, canvas.width - MARGIN + PIN_DEPTH, bottom + 1)
            canvas.fill(box, PIN_COLOURS[edge])

    canvas.write(args.png)

    orientations = " ".join(str(partition.getOrient()) for partition in partitions)
    print(f"floorplan picture {args.png}: {canvas.width} x {canvas.height} px at {UM_PER_PIXEL} um a pixel, "
          f"{len(partitions)} partitions ({orientations}), {sram_count} SRAMs, {len(STATIONS)} stations, "
          f"{len(clock_cells) - len(taps)} clock buffers and {len(taps)} taps, "
          f"{len(spares)} spare clusters of {spare_cells} cells")
    pins = "; ".join(f"{PIN_COLOUR_NAMES[edge]} {edge} pins ({pin_groups(names)})"
                     for edge, names in sorted(names_by_edge.items()))
    print(f"legend: light blue partitions with their slice number; dark blue SRAMs; orange spine stations; "
          f"green merge strip; red clock entry, root and trunk buffers with their wires; magenta clock taps; "
          f"{'cyan spare clusters; ' if spares else ''}{pins}")


if __name__ == "__main__":
    main()
