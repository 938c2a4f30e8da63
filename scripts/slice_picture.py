# Placement picture of the partition: openroad -python -exit scripts/slice_picture.py SLICE_DB PNG
import argparse

from floorplan_picture import (CLOCK, DIE, DIE_EDGE, MARGIN, SPARE, SPARE_EDGE, SRAM, Canvas, fail, load, output_net,
                               pin_edge, pin_groups, spare_clusters, sram_boxes, wire_boxes)

UM_PER_PIXEL = 0.36
PIN_DEPTH = 8

LOGIC_SHADES = ((0.35, (214, 214, 214)), (0.7, (186, 186, 186)), (float("inf"), (156, 156, 156)))
LOGIC_TYPES = ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")
CLOCK_GATE = (230, 0, 230)
USED_SPARE = (255, 200, 0)
PIN_GROUPS = (
    ("bc_", (120, 40, 160), "purple"),
    ("ret_", (0, 130, 130), "teal"),
    ("scan_", (245, 150, 30), "orange"),
    ("rst_n", (90, 90, 90), "grey"),
    ("clk", (230, 0, 0), "red"),
)


def pin_group(name):
    for prefix, colour, colour_name in PIN_GROUPS:
        if name.startswith(prefix):
            return prefix, colour, colour_name
    return None


# Clock gates are the kit's ICG cells. A clock buffer is any other cell that drives a clock net.
def clock_cells(block):
    gates, buffers = [], []
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("ICG"):
            gates.append(inst)
            continue
        net = output_net(inst)
        if net is not None and net.getSigType() == "CLOCK":
            buffers.append(inst)
    return gates, buffers


# A net that drives another clock cell belongs to the tree above the leaves.
def clock_nets(block, clock_names):
    tree, leaves = [], []
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        sinks = [iterm.getInst().getName() for iterm in net.getITerms() if iterm.isInputSignal()]
        if any(sink in clock_names for sink in sinks):
            tree.append(net)
        else:
            leaves.append(net)
    return tree, leaves


# Each pixel takes the share of its area that logic cells cover. Rows are 0.27 um against 0.36 um pixels,
# so the share is averaged over 3 x 3 pixels to avoid stripes.
def draw_logic(canvas, block, clock_names):
    width, height = canvas.width, canvas.height
    coverage = [0.0] * (width * height)
    logic_cells = 0
    for inst in block.getInsts():
        name = inst.getName()
        if inst.getMaster().getType() not in LOGIC_TYPES or name in clock_names or name.startswith("spare_"):
            continue
        logic_cells += 1
        cell = inst.getBBox()
        left, right = canvas.column(cell.xMin()), canvas.column(cell.xMax())
        top, bottom = canvas.row(cell.yMax()), canvas.row(cell.yMin())
        for row in range(max(int(top), 0), min(int(bottom) + 1, height)):
            overlap = min(bottom, row + 1) - max(top, row)
            for column in range(max(int(left), 0), min(int(right) + 1, width)):
                span = min(right, column + 1) - max(left, column)
                if overlap > 0 and span > 0:
                    coverage[row * width + column] += overlap * span

    across = [sum(coverage[row * width + max(column - 1, 0):row * width + min(column + 2, width)])
              for row in range(height) for column in range(width)]
    for row in range(height):
        for column in range(width):
            share = sum(across[line * width + column] for line in range(max(row - 1, 0), min(row + 2, height))) / 9
            if share > 0.02:
                shade = next(colour for limit, colour in LOGIC_SHADES if share < limit)
                canvas.fill((column, row, column + 1, row + 1), shade)
    return logic_cells


def centre(box):
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# An unrouted net is drawn from its driver to each clock cell that it drives, across and then up or down.
def draw_connections(canvas, net, clock_names, colour):
    drivers = [centre(iterm.getInst().getBBox()) for iterm in net.getITerms() if iterm.isOutputSignal()]
    drivers += [centre(bpin.getBBox()) for bterm in net.getBTerms() for bpin in bterm.getBPins()]
    if not drivers:
        return
    driver_column, driver_row = canvas.column(drivers[0][0]), canvas.row(drivers[0][1])
    for iterm in net.getITerms():
        if not iterm.isInputSignal() or iterm.getInst().getName() not in clock_names:
            continue
        x, y = centre(iterm.getInst().getBBox())
        column, row = canvas.column(x), canvas.row(y)
        canvas.fill(canvas.grow(min(column, driver_column), driver_row, max(column, driver_column), driver_row, 1),
                    colour)
        canvas.fill(canvas.grow(column, min(row, driver_row), column, max(row, driver_row), 1), colour)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slice_database")
    parser.add_argument("png")
    parser.add_argument("--used", help="a metal-only ECO's list of the spare cells it took, one name a line")
    args = parser.parse_args()

    block = load(args.slice_database)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    canvas = Canvas(die, dbu, UM_PER_PIXEL)
    canvas.fill(canvas.box(die), DIE)

    gates, buffers = clock_cells(block)
    clock_names = {inst.getName() for inst in gates + buffers}

    logic_cells = draw_logic(canvas, block, clock_names)
    if logic_cells == 0:
        fail(f"no placed logic cells in {block.getName()}")

    for sram in sram_boxes(block):
        canvas.fill(canvas.box(sram), SRAM)

    # Clock nets are drawn above the leaves only, since the leaf nets would cover the logic.
    tree, leaves = clock_nets(block, clock_names)
    routed = 0
    for net in tree:
        wires = wire_boxes(net)
        if wires:
            routed += 1
            for wire in wires:
                canvas.fill(canvas.box(wire), CLOCK)
        else:
            draw_connections(canvas, net, clock_names, CLOCK)
    for inst in gates:
        canvas.mark(*centre(inst.getBBox()), 3, CLOCK_GATE)
    for inst in buffers:
        canvas.mark(*centre(inst.getBBox()), 3, CLOCK)

    spares, spare_cells = spare_clusters(block)
    for cluster in spares.values():
        canvas.fill(canvas.box(cluster, 7), SPARE)
        canvas.outline(canvas.box(cluster, 7), SPARE_EDGE)

    # the cells an ECO took, each marked over its cluster
    used = []
    if args.used:
        with open(args.used) as listed:
            names = [line.strip() for line in listed if line.strip() and not line.startswith("#")]
        for name in names:
            inst = block.findInst(name)
            if inst is None:
                fail(f"used spare {name} is not in {block.getName()}")
            used.append(inst)
            canvas.mark(*centre(inst.getBBox()), 3, USED_SPARE)

    # Pins are marked outside the die edge, clk last because scan_en lies next to it.
    canvas.outline(canvas.box(die), DIE_EDGE)
    names_by_group = {}
    edges = set()
    for bterm in sorted(block.getBTerms(), key=lambda bterm: bterm.getName() == "clk"):
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        group = pin_group(bterm.getName())
        if group is None:
            fail(f"pin {bterm.getName()} is in no pin group")
        prefix, colour, _ = group
        for bpin in bterm.getBPins():
            pin = bpin.getBBox()
            edge = pin_edge(pin, die)
            edges.add(edge)
            names_by_group.setdefault(prefix, set()).add(bterm.getName().split("[")[0])
            left, top, right, bottom = canvas.box(pin, 3)
            if edge == "south":
                box = (left, canvas.height - MARGIN, right, canvas.height - MARGIN + PIN_DEPTH)
            elif edge == "north":
                box = (left, MARGIN - PIN_DEPTH, right, MARGIN)
            elif edge == "west":
                box = (MARGIN - PIN_DEPTH, top, MARGIN, bottom)
            else:
                box = (canvas.width - MARGIN, top, canvas.width - MARGIN + PIN_DEPTH, bottom)
            canvas.fill(box, colour)
    missing = [prefix for prefix, _, _ in PIN_GROUPS if prefix not in names_by_group]
    if missing:
        fail(f"no pins for {' '.join(prefix + '*' for prefix in missing)}")

    canvas.write(args.png)

    print(f"partition picture {args.png}: {canvas.width} x {canvas.height} px at {UM_PER_PIXEL} um a pixel, "
          f"{logic_cells} logic cells, 3 SRAMs, {len(buffers)} clock buffers, {len(gates)} clock gates, "
          f"{len(tree)} clock nets above the leaves ({routed} routed, the others drawn from driver to clock cell), "
          f"{len(leaves)} leaf clock nets, "
          f"{len(spares)} spare clusters of {spare_cells} cells"
          f"{f', {len(used)} of them taken by the ECO' if args.used else ''}, "
          f"pins on the {' and '.join(sorted(edges))} edge")
    pins = "; ".join(f"{colour_name} {pin_groups(names_by_group[prefix])} pins"
                     for prefix, _, colour_name in PIN_GROUPS)
    print(f"legend: grey logic cells, darker where denser; dark blue SRAMs; red clock buffers with the clock "
          f"nets above the leaves; magenta clock gates; {'cyan spare clusters; ' if spares else ''}"
          f"{'yellow spare cells taken by the ECO; ' if used else ''}{pins}")

if __name__ == "__main__":
    main()
