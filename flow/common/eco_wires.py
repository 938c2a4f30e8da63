# Routes an ECO's nets with every other net held where it is
#   openroad -python -exit flow/common/eco_wires.py hold EDIT.odb HELD.def NETS.txt
#   openroad -python -exit flow/common/eco_wires.py release ROUTED.odb EDIT.odb START.odb OUT.odb NETS.txt
#
# The detailed router moves neighbours and trunks on its own, and it leaves
# fixed wiring alone. So hold writes a scratch DEF in which every other net's
# wiring is FIXED, and only the nets in NETS.txt are unrouted. (Held as special
# nets instead, they were not checked for corner spacing and line ends, and
# eco-01's first route broke those rules next to them.) A pin of a fixed net can
# stop the router without access point (DRT-1231); its net is then held as a
# special net in the next try. The router crashes on a database that an earlier
# run left pin access in, hence the DEF. release copies the ECO nets'
# new wiring from the routed scratch into EDIT.odb, and fails unless every
# other net's wiring is exactly as in START.odb and every ECO net keeps to the
# layers given.
# Release 1.2's route guides are dropped, since the router reads them for special
# nets too and stops at those above the ECO's layers.
import argparse
import hashlib
import sys

import odb

ECO_LAYERS = {"M1", "M2", "M3", "M4", "V1", "V2", "V3", "VIA12", "VIA23", "VIA34"}


def shapes(wire):
    """Path shapes of a wire as (via, origin) or (layer, box)."""
    found = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                found.append((via, tuple(item.getViaXY())))
            else:
                box = item.getBox()
                found.append((item.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return found


def digest(wire):
    """A hash of the wire's raw encoding, which changes with any shape, via or junction."""
    if wire is None:
        return "none"
    data = hashlib.sha256()
    for index in range(wire.length()):
        data.update(f"{wire.getOpcode(index)}:{wire.getData(index)};".encode())
    return data.hexdigest()


def wire_layers(wire):
    layers = set()
    for owner, place in shapes(wire):
        if len(place) == 4:
            layers.add(owner.getName())
        else:
            layers.add(owner.getName())
            for box in owner.getBoxes():
                layers.add(box.getTechLayer().getName())
    return layers


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def eco_nets(path):
    with open(path) as listed:
        return {line.strip() for line in listed if line.strip() and not line.startswith("#")}


def hold(arguments):
    db, block = read(arguments.edit)
    routed = eco_nets(arguments.nets)
    missing = routed - {net.getName() for net in block.getNets()}
    if missing:
        sys.exit(f"eco_wires: no net {sorted(missing)[0]} in {arguments.edit}")

    # nets at pins where an earlier try stopped without access point
    special = set()
    for pin in eco_nets(arguments.special_pins) if arguments.special_pins else ():
        inst_name, _, term = pin.rpartition("/")
        inst = block.findInst(inst_name)
        iterm = inst.findITerm(term) if inst else None
        if iterm is None or iterm.getNet() is None:
            sys.exit(f"eco_wires: no net at pin {pin}")
        if iterm.getNet().getName() in routed:
            sys.exit(f"eco_wires: pin {pin} without access point is on the ECO net {iterm.getNet().getName()}")
        special.add(iterm.getNet().getName())

    held = 0
    for net in block.getNets():
        net.clearGuides()
        if net.getName() in routed:
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
        elif net.getName() in special:
            net.setSpecial()
            swire = odb.dbSWire_create(net, "FIXED")
            for owner, place in shapes(net.getWire()):
                if len(place) == 4:
                    x1, y1, x2, y2 = place
                    direction = odb.dbSBox.HORIZONTAL if x2 - x1 >= y2 - y1 else odb.dbSBox.VERTICAL
                    odb.dbSBox_create(swire, owner, x1, y1, x2, y2, "NONE", direction)
                else:
                    odb.dbSBox_create(swire, owner, place[0], place[1], "NONE")
            odb.dbWire_destroy(net.getWire())
        elif not net.isSpecial() and net.getWire() is not None:
            held += 1
    odb.write_def(block, arguments.scratch)

    # every ordinary wire left in the scratch is held
    with open(arguments.scratch) as scratch:
        text = scratch.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end]
    fixed = nets.count("+ ROUTED ")
    if fixed != held:
        sys.exit(f"eco_wires: {fixed} routed nets in the scratch DEF for {held} held nets")
    with open(arguments.scratch, "w") as scratch:
        scratch.write(text[:start] + nets.replace("+ ROUTED ", "+ FIXED ") + text[end:])
    print(f"eco_wires: {held} nets held as fixed wiring, {len(special)} as special wiring, "
          f"{len(routed)} left to route")


# raw wire opcodes that name an object of the block, not of the technology
BLOCK_OPCODES = {7: "via", 9: "iterm", 10: "bterm"}
OPCODE_MASK = 0x1F


def copy_wire(source, target, block):
    """Copies the source net's wiring, from the scratch, onto the target net.

    The raw encoding is taken over as it is, which holds while both databases
    have the same technology and the wire names no block via, pin or port."""
    wire = source.getWire()
    for index in range(wire.length()):
        kind = BLOCK_OPCODES.get(wire.getOpcode(index) & OPCODE_MASK)
        if kind:
            sys.exit(f"eco_wires: {source.getName()} is routed with a {kind} of the scratch's block")
    if target.getWire() is not None:
        odb.dbWire_destroy(target.getWire())
    odb.dbWire_create(target).append(wire)


def same_technology(first, second):
    for kind, names in (("layer", lambda tech: [layer.getName() for layer in tech.getLayers()]),
                        ("via", lambda tech: [via.getName() for via in tech.getVias()])):
        if names(first.getTech()) != names(second.getTech()):
            sys.exit(f"eco_wires: the scratch's {kind}s differ from the database's")


def release(arguments):
    scratch_db, scratch = read(arguments.routed)
    db, block = read(arguments.edit)
    start_db, start = read(arguments.start)
    routed = eco_nets(arguments.nets)
    same_technology(scratch_db, db)
    failures = 0
    for name in sorted(routed):
        source = scratch.findNet(name)
        if source is None or source.getWire() is None:
            print(f"eco_wires: FAIL {name} was not routed")
            failures += 1
            continue
        outside = wire_layers(source.getWire()) - ECO_LAYERS
        if outside:
            print(f"eco_wires: FAIL {name} routed on {sorted(outside)}")
            failures += 1
        copy_wire(source, block.findNet(name), block)
        if digest(block.findNet(name).getWire()) != digest(source.getWire()):
            print(f"eco_wires: FAIL {name} differs from the routed scratch after the copy")
            failures += 1
    for net in block.getNets():
        name = net.getName()
        if name in routed:
            continue
        before = start.findNet(name)
        if before is None:
            print(f"eco_wires: FAIL {name} is not in {arguments.start}")
            failures += 1
        elif digest(net.getWire()) != digest(before.getWire()) or net.isSpecial() != before.isSpecial():
            print(f"eco_wires: FAIL {name} wiring differs from {arguments.start}")
            failures += 1
    if failures:
        sys.exit(f"eco_wires: {failures} failures")
    odb.write_db(db, arguments.output)
    print(f"eco_wires: {len(routed)} ECO nets copied on {sorted(ECO_LAYERS)}, every other net as in "
          f"{arguments.start}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
hold_parser = commands.add_parser("hold")
hold_parser.add_argument("edit")
hold_parser.add_argument("scratch")
hold_parser.add_argument("nets")
hold_parser.add_argument("--special-pins", help="pins without access point, whose nets are held as special nets")
release_parser = commands.add_parser("release")
release_parser.add_argument("routed")
release_parser.add_argument("edit")
release_parser.add_argument("start")
release_parser.add_argument("output")
release_parser.add_argument("nets")
parsed = parser.parse_args()
hold(parsed) if parsed.command == "hold" else release(parsed)
