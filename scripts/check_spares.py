# Spare clusters of a placed or routed uac_slice or uac: openroad -python -exit scripts/check_spares.py DB [--used FILE]
import argparse
import bisect
import collections
import math
import os
import re
import sys

import odb

# reach of a metal-only ECO, in um from a cluster's centre
RADIUS_UM = {"uac_slice": 25.0, "uac": 40.0}

# the cluster, by cell name and master
TIE_CELL = "tie"
CLUSTER = {
    TIE_CELL: "TIELOx1_ASAP7_75t_R",
    "inv_0": "INVx2_ASAP7_75t_R",
    "inv_1": "INVx2_ASAP7_75t_R",
    "buf_0": "BUFx2_ASAP7_75t_R",
    "buf_1": "BUFx2_ASAP7_75t_R",
    "nand2_0": "NAND2xp5_ASAP7_75t_R",
    "nand2_1": "NAND2xp5_ASAP7_75t_R",
    "nor2_0": "NOR2xp67_ASAP7_75t_R",
    "nor2_1": "NOR2xp67_ASAP7_75t_R",
    "aoi22_0": "AOI22xp5_ASAP7_75t_R",
    "aoi22_1": "AOI22xp5_ASAP7_75t_R",
    "oai22_0": "OAI22xp5_ASAP7_75t_R",
    "oai22_1": "OAI22xp5_ASAP7_75t_R",
    "xor2_0": "XOR2xp5_ASAP7_75t_R",
    "hold2_0": "HB2xp67_ASAP7_75t_R",
    "hold4_0": "HB4xp67_ASAP7_75t_R",
    "fast_0": "BUFx4_ASAP7_75t_L",
    "flop_0": "SDFHx1_ASAP7_75t_R",
    "flop_1": "SDFHx1_ASAP7_75t_R",
}
FLOPS = ("flop_0", "flop_1")

# The flops are left free for the tree builder, so repair may size them (a
# channel cluster's flop that drives a long scan link became SDFHx3). Any
# drive of the RVT scan flop keeps the cluster's function and its flavour.
FLOP_MASTER = re.compile(r"^SDFHx[0-9]+_ASAP7_75t_R$")

# The row and column in a name are the centre that the flow asked for, which
# legalization moves by a few um at most. A cell farther from its cluster's
# centre than half the level's distance limit is no longer where an ECO would
# look for it. Repair and the tree's buffers push a station's cluster apart
# inside its narrow fence (up to 15 um in the top's trunk and tap fences). A
# name may be off its measured centre by a fifth of the limit.
NAME_SHARE = 0.2

SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.items = {}

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        self.items[name] = ok
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def note(self, name, detail):
        print(f"     {name}: {detail}")

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed")
        sys.stdout.flush()
        os._exit(1 if self.failed or not self.passed else 0)


def read(path):
    """The database and its block, or an error text."""
    if not os.path.exists(path):
        return None, None, f"{path} is missing"
    if not path.endswith(".odb"):
        return None, None, f"{path} is not a .odb file"
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        return db, None, f"{path} holds no design"
    return db, block, None


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def is_design_cell(inst):
    master = inst.getMaster()
    kind = master.getType()
    if master.isBlock() or not kind.startswith("CORE"):
        return False
    if kind in PHYSICAL_TYPES or PHYSICAL_NAMES.match(master.getName()):
        return False
    return not inst.getName().startswith("spare_")


def signal_iterms(inst, io_type):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getIoType() == io_type]


def on_net(iterm, net):
    return iterm is not None and iterm.getNet() is not None and net is not None and \
        iterm.getNet().getId() == net.getId()


def loads(net):
    found = [iterm for iterm in net.getITerms() if iterm.getIoType() != "OUTPUT"]
    found += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return found


def driven(net):
    return any(iterm.getIoType() == "OUTPUT" for iterm in net.getITerms()) or \
        any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms())


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT":
            return iterm
    return None


def port_net(block, name):
    bterm = block.findBTerm(name)
    return bterm.getNet() if bterm is not None else None


def from_port(net, port):
    """True if net carries the port's value through buffers and an even number of inverters."""
    inverted = False
    seen = set()
    while net.getId() not in seen:
        seen.add(net.getId())
        if any(bterm.getName() == port and bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return not inverted
        source = driver_of(net)
        if source is None or not PASS_THROUGH.match(source.getInst().getMaster().getName()):
            return False
        inverted ^= bool(INVERTER.match(source.getInst().getMaster().getName()))
        inputs = signal_iterms(source.getInst(), "INPUT")
        if len(inputs) != 1 or inputs[0].getNet() is None:
            return False
        net = inputs[0].getNet()
    return False


def find_clusters(block):
    """Spare cells by cluster prefix, and spare names that do not parse."""
    clusters = collections.defaultdict(dict)
    stray = []
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match is None:
            stray.append(name)
            continue
        row, column, cell = match.groups()
        clusters[f"spare_{row}_{column}"][cell] = inst
    return clusters, stray


def cluster_centres(block, clusters):
    dbu = block.getDbUnitsPerMicron()
    centres = {}
    for prefix, cells in clusters.items():
        points = [centre(inst) for inst in cells.values()]
        centres[prefix] = (sum(x for x, _ in points) / len(points) / dbu,
                           sum(y for _, y in points) / len(points) / dbu)
    return centres


def read_used(path):
    """Instance names of a used-spares list, and faults of its lines."""
    names = []
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if len(words) > 1:
                faults.append(f"line {number} holds {len(words)} names")
            names += words
    return names, faults


def off_chain(net, seen=None):
    """The first load of net, through buffers, that is neither a scan input nor a port; None if there is none."""
    seen = seen if seen is not None else set()
    seen.add(net.getId())
    for load in loads(net):
        if isinstance(load, odb.dbBTerm) or load.getMTerm().getName() == "SI":
            continue
        name = f"{load.getInst().getName()}/{load.getMTerm().getName()}"
        if not PASS_THROUGH.match(load.getInst().getMaster().getName()):
            return name
        for output in signal_iterms(load.getInst(), "OUTPUT"):
            if output.getNet() is not None and output.getNet().getId() not in seen:
                found = off_chain(output.getNet(), seen)
                if found:
                    return found
    return None


def spare_state_faults(inst, cell, tie_net, prefix):
    """Where a spare gate or flop differs from its state as placed: tied inputs, open outputs, dont_touch."""
    if cell in FLOPS:
        faults = []
        if not on_net(inst.findITerm("D"), tie_net):
            faults.append(f"{inst.getName()} D not on {prefix}_low")
        output = inst.findITerm("QN")
        load = off_chain(output.getNet()) if output is not None and output.getNet() is not None else None
        if load:
            faults.append(f"{inst.getName()} QN reaches {load} off the scan chain")
        return faults
    faults = []
    if not inst.isDoNotTouch():
        faults.append(f"{inst.getName()} not dont_touch")
    for iterm in signal_iterms(inst, "INPUT"):
        if not on_net(iterm, tie_net):
            faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()} not on {prefix}_low")
    for iterm in signal_iterms(inst, "OUTPUT"):
        if iterm.getNet() is not None and loads(iterm.getNet()):
            faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()} drives {iterm.getNet().getName()}")
    return faults


def cluster_faults(block, prefix, cells, used=frozenset()):
    faults = []
    missing = sorted(set(CLUSTER) - set(cells))
    if missing:
        faults.append(f"missing {', '.join(missing)}")
    extra = sorted(set(cells) - set(CLUSTER))
    if extra:
        faults.append(f"unexpected {', '.join(extra)}")

    tie_net = block.findNet(f"{prefix}_low")
    tie = cells.get(TIE_CELL)
    if tie_net is None:
        faults.append(f"no net {prefix}_low")
    elif tie is not None:
        if not on_net(tie.findITerm("L"), tie_net):
            faults.append(f"{prefix}_low not driven by {tie.getName()}")
        members = {inst.getName() for inst in cells.values()}
        outsiders = [load.getInst().getName() if isinstance(load, odb.dbITerm) else load.getName()
                     for load in loads(tie_net)]
        outsiders = [name for name in outsiders if name not in members]
        if outsiders:
            faults.append(f"{prefix}_low also drives {outsiders[0]}")
        if not tie_net.isDoNotTouch():
            faults.append(f"{prefix}_low not dont_touch")

    for cell, inst in sorted(cells.items()):
        master = inst.getMaster().getName()
        expected = CLUSTER.get(cell)
        if cell in FLOPS:
            if not FLOP_MASTER.match(master):
                faults.append(f"{inst.getName()} is {master}, not an RVT SDFH")
        elif expected and master != expected:
            faults.append(f"{inst.getName()} is {master}, not {expected}")
        if inst.getPlacementStatus() == "NONE":
            faults.append(f"{inst.getName()} unplaced")
        if cell == TIE_CELL:
            if not inst.isDoNotTouch():
                faults.append(f"{inst.getName()} not dont_touch")
            continue
        # a spare taken by the ECO keeps its master, place and scan enable
        if inst.getName() not in used:
            faults += spare_state_faults(inst, cell, tie_net, prefix)
        else:
            for iterm in signal_iterms(inst, "INPUT"):
                if iterm.getNet() is None or not driven(iterm.getNet()):
                    faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()} open")
        if cell in FLOPS:
            enable = inst.findITerm("SE")
            if enable is None or enable.getNet() is None or not from_port(enable.getNet(), "scan_en"):
                faults.append(f"{inst.getName()} SE not on scan_en")
    return faults


def check_used(report, block, clusters, used):
    """The listed spares: each a gate or flop of a cluster and present; returns the clusters they touch."""
    faults = []
    touched = set()
    differing = 0
    for name in sorted(used):
        match = SPARE_NAME.match(name)
        if match is None or match.group(3) not in CLUSTER:
            faults.append(f"{name} is not a spare cell")
            continue
        row, column, cell = match.groups()
        prefix = f"spare_{row}_{column}"
        if cell == TIE_CELL:
            faults.append(f"{name} is the tie cell of {prefix}, which stays as placed")
            continue
        if prefix in clusters:
            touched.add(prefix)
        inst = clusters.get(prefix, {}).get(cell)
        if inst is None:
            faults.append(f"{name} is missing")
            continue
        if spare_state_faults(inst, cell, block.findNet(f"{prefix}_low"), prefix):
            differing += 1
    names = f" ({', '.join(sorted(touched))})" if 0 < len(touched) <= 6 else ""
    detail = (f"{plural(len(used), 'cell')} listed in {plural(len(touched), 'cluster')}{names}, {differing} of them "
              f"differ from the spare state")
    if faults:
        detail = f"{plural(len(faults), 'fault')}, first: {'; '.join(faults[:4])}; {detail}"
    report.item("used", not faults, detail)
    return touched


def check_clusters(report, block, clusters, stray, centres, name_tolerance, spread_limit, used=frozenset()):
    if not clusters and not stray:
        report.item("clusters", False, "no clusters (no instance named spare_*)")
        return
    faults = [f"{name} does not follow spare_<row>_<column>_<cell>" for name in stray]
    worst_offset = (0.0, None)
    worst_spread = (0.0, None)
    dbu = block.getDbUnitsPerMicron()
    for prefix, cells in sorted(clusters.items()):
        faults += cluster_faults(block, prefix, cells, used)
        x, y = centres[prefix]
        row, column = (int(value) for value in prefix.split("_")[1:3])
        offset = math.hypot(x - column, y - row)
        if offset > worst_offset[0]:
            worst_offset = (offset, prefix)
        if offset > name_tolerance:
            faults.append(f"{prefix} has its centre at ({x:.2f}, {y:.2f}) um")
        for inst in cells.values():
            cell_x, cell_y = centre(inst)
            spread = math.hypot(cell_x / dbu - x, cell_y / dbu - y)
            if spread > worst_spread[0]:
                worst_spread = (spread, inst.getName())
            if spread > spread_limit:
                faults.append(f"{inst.getName()} is {spread:.2f} um from its centre")
    cells = sum(len(group) for group in clusters.values())
    detail = (f"{len(clusters)} clusters, {cells} cells; names within {worst_offset[0]:.2f} um of the centres "
              f"(limit {name_tolerance:g}), farthest cell {worst_spread[0]:.2f} um from its centre "
              f"({worst_spread[1]}, limit {spread_limit:g})")
    if faults:
        detail = f"{plural(len(faults), 'fault')}, first: {'; '.join(faults[:4])}; {detail}"
    report.item("clusters", not faults, detail)


def row_segments(block):
    """Rows as (y_low, y_high, x_low, x_high) in dbu, sorted by y and x."""
    segments = []
    for row in block.getRows():
        box = row.getBBox()
        segments.append((box.yMin(), box.yMax(), box.xMin(), box.xMax()))
    return sorted(segments)


def occupied_rows(block, segments):
    """Indexes of the rows that hold a design cell, and the count of design cells on no row."""
    by_height = collections.defaultdict(list)
    for index, (y_low, y_high, x_low, x_high) in enumerate(segments):
        by_height[(y_low, y_high)].append((x_low, x_high, index))
    spans = sorted(by_height)
    lows = [low for low, _ in spans]
    occupied = set()
    off_rows = 0
    for inst in block.getInsts():
        if not is_design_cell(inst) or inst.getPlacementStatus() == "NONE":
            continue
        x, y = centre(inst)
        position = bisect.bisect_right(lows, y) - 1
        hit = None
        if position >= 0 and y < spans[position][1]:
            hit = next((index for x_low, x_high, index in by_height[spans[position]] if x_low <= x < x_high), None)
        if hit is None:
            off_rows += 1
        else:
            occupied.add(hit)
    return occupied, off_rows


def farthest_point(y, x_low, x_high, points):
    """The point of a row line farthest from its nearest centre: (distance, x, nearest).

    The squared distance to each centre is a parabola in x with the same curvature,
    so the nearest-centre distance is their lower envelope and peaks at an end of
    the row or where two neighbouring parabolas of the envelope cross.
    """
    lifted = {}
    for px, py in points.values():
        lifted[px] = min(lifted.get(px, math.inf), (py - y) ** 2)
    parabolas = sorted(lifted.items())
    envelope = []
    crossings = []
    for px, height in parabolas:
        while envelope:
            qx, q_height = envelope[-1]
            cross = ((px * px + height) - (qx * qx + q_height)) / (2 * (px - qx))
            if crossings and cross <= crossings[-1]:
                envelope.pop()
                crossings.pop()
                continue
            crossings.append(cross)
            break
        envelope.append((px, height))
    candidates = [x_low, x_high] + [x for x in crossings if x_low < x < x_high]
    best = (-1.0, None, None)
    for x in candidates:
        distance, name = min((math.hypot(x - px, y - py), name) for name, (px, py) in points.items())
        if distance > best[0]:
            best = (distance, x, name)
    return best


def runs(segments, indexes):
    """Adjacent rows of the same extent, as (x_low, x_high, y_low, y_high, rows)."""
    found = []
    for index in sorted(indexes, key=lambda i: (segments[i][2], segments[i][3], segments[i][0])):
        y_low, y_high, x_low, x_high = segments[index]
        if found and found[-1][:2] == (x_low, x_high) and found[-1][3] == y_low:
            found[-1] = (x_low, x_high, found[-1][2], y_high, found[-1][4] + 1)
        else:
            found.append((x_low, x_high, y_low, y_high, 1))
    return found


def describe_runs(found, dbu, shown=3):
    texts = [f"x {x_low / dbu:.2f}..{x_high / dbu:.2f}, y {y_low / dbu:.2f}..{y_high / dbu:.2f} um "
             f"({plural(rows, 'row')})" for x_low, x_high, y_low, y_high, rows in found]
    if len(texts) > shown:
        texts = texts[:shown] + [f"and {len(texts) - shown} more"]
    return "; ".join(texts)


def describe_empty(segments, empty, dbu, band_rows=4, shown=4):
    """Rows without design cells by extent, with the bands of band_rows rows or more."""
    totals = collections.Counter((x_low, x_high) for _, _, x_low, x_high in segments)
    by_extent = collections.defaultdict(list)
    for run in runs(segments, empty):
        by_extent[run[:2]].append(run)
    texts = []
    for (x_low, x_high), found in sorted(by_extent.items()):
        rows = sum(run[4] for run in found)
        bands = [run for run in found if run[4] >= band_rows]
        text = f"x {x_low / dbu:.2f}..{x_high / dbu:.2f} um, {rows} of {totals[(x_low, x_high)]} rows"
        if bands:
            spans = [f"{run[2] / dbu:.2f}..{run[3] / dbu:.2f} um" for run in bands[:shown]]
            if len(bands) > shown:
                spans.append(f"{len(bands) - shown} more")
            text += f", bands at y {', '.join(spans)}"
        scattered = rows - sum(run[4] for run in bands)
        if scattered:
            text += f", {scattered} in runs of fewer than {band_rows}"
        texts.append(text)
    return "; ".join(texts)


def farthest_rows(segments, occupied, centres, radius, dbu):
    """The farthest row point from its nearest centre as (distance, x, y, name), and the rows beyond radius."""
    worst = (-1.0, None, None, None)
    beyond = []
    for index in sorted(occupied):
        y_low, y_high, x_low, x_high = segments[index]
        y = (y_low + y_high) / 2 / dbu
        distance, x, name = farthest_point(y, x_low / dbu, x_high / dbu, centres)
        if distance > worst[0]:
            worst = (distance, x, y, name)
        if distance > radius:
            beyond.append(index)
    return worst, beyond


def check_distance(report, block, clusters, centres, radius, touched=None):
    dbu = block.getDbUnitsPerMicron()
    segments = row_segments(block)
    if not segments:
        report.item("distance", False, "the database has no standard-cell rows")
        return
    occupied, off_rows = occupied_rows(block, segments)
    empty = [index for index in range(len(segments)) if index not in occupied]
    if empty:
        report.note("rows without design cells", f"{len(empty)} of {len(segments)} not counted: "
                    f"{describe_empty(segments, empty, dbu)}")
    if off_rows:
        report.note("design cells on no row", f"{off_rows}, not counted")
    if not occupied:
        report.item("distance", False, "no row holds a design cell")
        return
    if not clusters:
        report.item("distance", False, f"no clusters, so none of {len(occupied)} rows with design cells "
                    f"is within {radius:g} um of one")
        return

    worst, beyond = farthest_rows(segments, occupied, centres, radius, dbu)
    distance, x, y, name = worst
    detail = (f"{len(occupied)} rows with design cells, farthest point ({x:.2f}, {y:.2f}) um is "
              f"{distance:.2f} um from {name}, limit {radius:g} um")
    if beyond:
        where = describe_runs(runs(segments, beyond), dbu)
        detail = f"{plural(len(beyond), 'row')} reach beyond {radius:g} um ({where}); {detail}"
    report.item("distance", not beyond, detail)

    # What a later ECO would still find whole is reported, and not held to the limit.
    if touched is not None:
        untouched = {name: point for name, point in centres.items() if name not in touched}
        if not untouched:
            report.note("distance with untouched clusters", "every cluster is touched")
            return
        worst, beyond = farthest_rows(segments, occupied, untouched, radius, dbu)
        distance, x, y, name = worst
        report.note("distance with untouched clusters",
                    f"{len(untouched)} of {len(centres)} clusters, farthest point ({x:.2f}, {y:.2f}) um is "
                    f"{distance:.2f} um from {name}, {plural(len(beyond), 'row')} beyond {radius:g} um")


def has_clock_tree(clock):
    """True when the clk port drives a buffer or inverter, which it never does before clock tree synthesis."""
    return any(iterm.getIoType() == "INPUT" and PASS_THROUGH.match(iterm.getInst().getMaster().getName())
               for iterm in clock.getITerms())


def clock_reach(clock):
    """Every net that clk reaches through buffers and inverters, with its depth and whether a gate lies on the way."""
    reach = {clock.getId(): (0, None)}
    frontier = [clock]
    while frontier:
        following = []
        for net in frontier:
            depth, gate = reach[net.getId()]
            for iterm in net.getITerms():
                if iterm.getIoType() != "INPUT":
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if PASS_THROUGH.match(master):
                    through = gate
                elif CLOCK_GATE.match(master) and iterm.getMTerm().getName() == "CLK":
                    through = gate or inst.getName()
                else:
                    continue
                for output in signal_iterms(inst, "OUTPUT"):
                    net_out = output.getNet()
                    if net_out is None:
                        continue
                    known = reach.get(net_out.getId())
                    if known is None or (known[1] and not through):
                        reach[net_out.getId()] = (depth + 1, through)
                        following.append(net_out)
        frontier = following
    return reach


def check_clock(report, block, clusters):
    flops = [cells[cell] for cells in clusters.values() for cell in FLOPS if cell in cells]
    clock = port_net(block, "clk")
    if clock is None:
        report.item("clock", False, "no net on the clk port")
        return
    if not flops:
        report.item("clock", False, "no spare flops")
        return
    nets = [flop.findITerm("CLK").getNet() if flop.findITerm("CLK") else None for flop in flops]
    if not has_clock_tree(clock):
        direct = sum(1 for net in nets if net is not None and net.getId() == clock.getId())
        if direct == len(flops):
            report.note("clock", f"not applicable before the clock tree ({direct} spare flops on clk)")
        else:
            report.item("clock", False, f"{len(flops) - direct} of {len(flops)} spare flops not on clk before the "
                        f"clock tree")
        return

    reach = clock_reach(clock)
    faults = []
    leaves = set()
    masters = collections.Counter()
    depths = []
    for flop, net in zip(flops, nets):
        if net is None:
            faults.append(f"{flop.getName()} CLK open")
            continue
        known = reach.get(net.getId())
        if known is None:
            faults.append(f"{flop.getName()} on {net.getName()}, not reached from clk through buffers")
            continue
        depth, gate = known
        if depth == 0:
            faults.append(f"{flop.getName()} on clk itself, not on a leaf")
            continue
        if gate:
            faults.append(f"{flop.getName()} behind clock gate {gate}")
            continue
        leaf = driver_of(net).getInst()
        leaves.add(leaf.getName())
        masters[leaf.getMaster().getName()] += 1
        depths.append(depth)
    levels = sorted(set(depths))
    levels = f"{levels[0]} to {levels[-1]}" if len(levels) > 1 else f"{levels[0] if levels else 0}"
    drivers = ", ".join(f"{count} on {master}" for master, count in masters.most_common())
    detail = (f"{len(flops) - len(faults)} of {len(flops)} spare flops on ungated leaves, "
              f"{plural(len(leaves), 'leaf driver')} ({drivers}), {levels} levels below clk")
    if faults:
        detail = f"{plural(len(faults), 'fault')}, first: {'; '.join(faults[:4])}; {detail}"
    report.item("clock", not faults, detail)


def check_chains(report, block, clusters):
    flops = [cells[cell] for cells in clusters.values() for cell in FLOPS if cell in cells]
    if not flops:
        report.item("chains", False, "no spare flops")
        return
    faults = []
    for flop in flops:
        scan_in = flop.findITerm("SI")
        output = flop.findITerm("QN")
        if scan_in is None or scan_in.getNet() is None or not driven(scan_in.getNet()):
            faults.append(f"{flop.getName()} SI undriven")
        if output is None or output.getNet() is None or not loads(output.getNet()):
            faults.append(f"{flop.getName()} QN drives nothing")
    detail = f"{len(flops)} spare flops, {len(flops) - len({fault.split()[0] for fault in faults})} stitched"
    if faults:
        detail = f"{plural(len(faults), 'fault')}, first: {'; '.join(faults[:4])}; {detail}"
    report.item("chains", not faults, detail)


def run(block, radius=None, name_tolerance=None, report=None, used=None):
    """All items on one block; returns the report. used names the spare cells an ECO took, if any."""
    report = report or Report()
    name = block.getName()
    if radius is None:
        radius = RADIUS_UM.get(name)
    if radius is None:
        report.item("database", False, f"design {name} has no distance limit here; give --radius")
        return report
    clusters, stray = find_clusters(block)
    centres = cluster_centres(block, clusters)
    touched = None
    if used is not None:
        used = frozenset(used)
        try:
            touched = check_used(report, block, clusters, used)
        except Exception as exception:
            report.item("used", False, f"the check crashed ({type(exception).__name__}: {exception})")
            touched = set(centres)
    checks = [
        ("clusters", lambda: check_clusters(report, block, clusters, stray, centres,
                                            name_tolerance or NAME_SHARE * radius, radius / 2, used or frozenset())),
        ("distance", lambda: check_distance(report, block, clusters, centres, radius, touched)),
        ("clock", lambda: check_clock(report, block, clusters)),
        ("chains", lambda: check_chains(report, block, clusters)),
    ]
    for item, check in checks:
        try:
            check()
        except Exception as exception:
            report.item(item, False, f"the check crashed ({type(exception).__name__}: {exception})")
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="placed or routed .odb of uac_slice or uac")
    parser.add_argument("--radius", type=float, help="distance limit in um (default 25 for uac_slice, 40 for uac)")
    parser.add_argument("--name-tolerance", type=float, default=None,
                        help="largest distance in um between a cluster's centre and the row and column of its name")
    parser.add_argument("--used", metavar="FILE",
                        help="the spare cells an ECO took, one instance name a line; exactly these may differ "
                        "from the spare state, and the distance counts only clusters with none of them")
    args = parser.parse_args()
    report = Report()

    used = None
    if args.used is not None:
        try:
            used, faults = read_used(args.used)
        except (OSError, ValueError) as exception:
            used, faults = [], [f"{args.used} can't be read ({getattr(exception, 'strerror', None) or exception})"]
        if faults:
            report.item("used list", False, f"{plural(len(faults), 'fault')}, first: {'; '.join(faults[:4])}")

    try:
        db, block, error = read(args.database)
    except Exception as exception:
        block, error = None, f"{args.database} can't be read ({type(exception).__name__}: {exception})"
    if error:
        report.item("database", False, error)
        report.finish()
    report.item("database", True, f"{block.getName()} from {args.database}")
    run(block, args.radius, args.name_tolerance, report, used)
    report.finish()


if __name__ == "__main__":
    main()
