# Metal-only fix of the section builder's last word on release 1.2's spare cells
#   openroad -python -exit flow/slice/eco_section.py IN.odb OUT.odb OUT_FOLDER
#
# The patch in eco/ adds an 8-bit down-count of payload words (words_left), puts
# last on the word that takes it from 1 to 0, and lets PAYLOAD end only when
# every read is done. Here the count is built from the spare clusters around the
# section builder: their flops hold it, and their gates are taken off the tie
# net onto the nets below. No cell is added, removed, moved or resized.
#
# The spare flops have only QN, so the count is kept true in the flops and its
# complement (qn) is what the logic reads. The load and decrement share one
# inverting mux a bit, selected by allocator_take, which loads allocated_words
# at the same edge as result_words. The borrow into each bit is looked ahead
# from the flops, so chunk_emit passes four gates at most.
import argparse
import itertools
import math
import re
import sys

import odb

# cell functions, with QN of a flop given as the complement of its D
FUNCTIONS = {
    "INV": lambda a: 1 - a,
    "BUF": lambda a: a,
    "NAND": lambda a, b: 1 - (a & b),
    "NOR": lambda a, b: 1 - (a | b),
    "XOR": lambda a, b: a ^ b,
    "AOI22": lambda a1, a2, b1, b2: 1 - ((a1 & a2) | (b1 & b2)),
    "OAI22": lambda a1, a2, b1, b2: 1 - ((a1 | a2) & (b1 | b2)),
}

# The patch in gates. qn<i> is the QN of count bit i, qnlow that of the flag
# low_empty, low the cluster's tie net. Bit i flips on chunk_emit when every
# bit below it is 0, or in the upper half the flag and the upper bits below it.
# That product (p<i>, as its complement np<i>) comes from the flops alone, and
# chunk_emit only selects between the bit and the bit XOR p<i> two gates ahead
# of the flop, since it arrives late in the cycle.
LOGIC = [
    # name     function  inputs
    ("nce_c",  "INV",   ["chunk_emit"]),
    ("payload", "INV",  ["payload_n"]),
    ("nre",    "INV",   ["reads_last"]),
    ("npa",    "NAND",  ["payload", "all_read"]),
    ("last",   "OAI22", ["nre", "low", "nce_c", "one_n"]),
    ("exit",   "OAI22", ["nre", "low", "npa", "zero_n"]),

    ("ceb_low", "BUF4", ["chunk_emit"]),
    ("ceb_high", "BUF4", ["chunk_emit"]),
    ("nce_low", "INV",  ["ceb_low"]),
    ("nce_high", "INV", ["ceb_high"]),
    ("ntake",  "INV",   ["take"]),

    # products of the bits below, as complements
    ("nz01",   "NAND",  ["qn0", "qn1"]),
    ("z01",    "INV",   ["nz01"]),
    ("np3",    "NAND",  ["z01", "qn2"]),
    ("flag",   "INV",   ["qnlow"]),
    ("np5",    "NAND",  ["flag", "qn4"]),
    ("nz45",   "NAND",  ["qn4", "qn5"]),
    ("z45",    "INV",   ["nz45"]),
    ("np6",    "NAND",  ["z45", "flag"]),
    ("flag6",  "NOR",   ["qnlow", "c6"]),
    ("np7",    "NAND",  ["z45", "flag6"]),

    # lower half at 1, upper half at 0
    ("nz23",   "NAND",  ["qn2", "qn3"]),
    ("x01",    "NAND",  ["c0", "qn1"]),
    ("low_one", "NOR",  ["x01", "nz23"]),
    ("nz67",   "NAND",  ["qn6", "qn7"]),
    ("high_zero", "NOR", ["nz45", "nz67"]),
    # low_one also feeds the flag's mux, some 60 um away
    ("low_one_far", "BUF", ["low_one"]),
    ("one_n",  "NAND",  ["low_one_far", "high_zero"]),
    ("zero_n", "NAND",  ["flag", "high_zero"]),

    # next count: take ? allocated_words : chunk_emit ? count ^ p : count
    *[(f"c{i}", "INV", [f"qn{i}"]) for i in range(8)],
    ("t1",     "XOR",   ["qn1", "c0"]),
    ("t2",     "XOR",   ["qn2", "nz01"]),
    ("t3",     "XOR",   ["qn3", "np3"]),
    ("t4",     "XOR",   ["qn4", "qnlow"]),
    ("t5",     "XOR",   ["qn5", "np5"]),
    ("t6",     "XOR",   ["qn6", "np6"]),
    ("t7",     "XOR",   ["qn7", "np7"]),
    ("nm0",    "MUX",   ["ceb_low", "qn0", "nce_low", "c0"]),
    *[(f"nm{i}", "MUX", ["ceb_low" if i < 4 else "ceb_high", f"t{i}", "nce_low" if i < 4 else "nce_high", f"c{i}"])
      for i in range(1, 8)],
    *[(f"naw{i}", "INV", [f"aw{i}"]) for i in range(8)],
    *[(f"d{i}", "MUX", ["take", f"naw{i}", "ntake", f"nm{i}"]) for i in range(8)],
    *[(f"qn{i}", "FLOP", [f"d{i}"]) for i in range(8)],

    # next flag: take ? allocated_words[3:0] == 0 : chunk_emit ? lower half at 1 : flag
    ("na01",   "NOR",   ["aw0", "aw1"]),
    ("na23",   "NOR",   ["aw2", "aw3"]),
    ("aw_some", "NAND", ["na01", "na23"]),
    ("nmlow",  "MUX",   ["ceb_high", "low_one", "nce_high", "flag"]),
    ("dlow",   "MUX",   ["take", "aw_some", "ntake", "nmlow"]),
    ("qnlow",  "FLOP",  ["dlow"]),
]

# Count bits by cluster, in a square of about 21 um between allocated_words and
# the section's control. A bit's own gates sit by its flop, and every other gate
# goes where its nets pull it.
FLOP_CLUSTERS = {"qn0": "114_31", "qn1": "114_31", "qn2": "93_31", "qn3": "93_31",
                 "qn4": "93_10", "qn5": "93_10", "qn6": "114_10", "qn7": "114_10", "qnlow": "73_31"}
HOME = {**{f"{kind}{i}": FLOP_CLUSTERS[f"qn{i}"] for kind in ("c", "t", "nm", "d") for i in range(8)},
        "nmlow": "73_31", "dlow": "73_31"}
# clusters that the gates may take, release 1.2's names
CLUSTERS = ["114_31", "93_31", "93_10", "114_10", "73_31", "73_10", "135_10", "155_10", "114_52", "93_52"]

# the nets that the patch reads, by a pin of release 1.2's partition
TAPS = {
    "chunk_emit": ("net", "u_backend/chunk_emit"),
    "reads_last": ("net", "u_backend/chunk_last"),
    "payload_n": ("pin", "u_backend/u_section/state\\[1\\]$_DFF_P_", "QN"),
    "all_read": ("pin", "u_backend/u_section/_3720_", "Y"),
    "take": ("pin", "clock_gate_154", "ENA"),
    **{f"aw{i}": ("pin", f"u_backend/u_section/result_words\\[{i}\\]$_DFF_P_", "D") for i in range(8)},
}

# pins that leave release 1.2's last for the patch's outputs
MOVES = [
    ("u_backend/u_packer/last_line\\[0\\]$_DFF_P_", "D", "last"),
    ("u_backend/u_section/_6686_", "A2", "exit"),
    ("u_backend/u_section/_6701_", "A1", "exit"),
]
MOVED_FROM = "u_backend/chunk_last"

# Ways to build a function from a cluster's cells, best first. An input list
# maps the cell's input pins to the function's inputs by index, or to the tie.
LOW = "low"
WAYS = {
    "INV": [("inv", ["A"], [0]), ("nor2", ["A", "B"], [0, 0]), ("nand2", ["A", "B"], [0, 0]),
            ("oai22", ["A1", "A2", "B1", "B2"], [0, LOW, 0, LOW])],
    "NAND": [("nand2", ["A", "B"], [0, 1]), ("oai22", ["A1", "A2", "B1", "B2"], [0, LOW, 1, LOW]),
             ("aoi22", ["A1", "A2", "B1", "B2"], [0, 1, LOW, LOW])],
    "NOR": [("nor2", ["A", "B"], [0, 1]), ("aoi22", ["A1", "A2", "B1", "B2"], [0, 0, 1, 1])],
    "XOR": [("xor2", ["A", "B"], [0, 1])],
    # a XOR b from a NOR2 of the same inputs (n): AOI22(a, b, n, n)
    "XOR22": [("aoi22", ["A1", "A2", "B1", "B2"], [0, 1, 2, 2])],
    "OAI22": [("oai22", ["A1", "A2", "B1", "B2"], [0, 1, 2, 3])],
    "MUX": [("aoi22", ["A1", "A2", "B1", "B2"], [0, 1, 2, 3]),
            ("oai22", ["A1", "A2", "B1", "B2"], [2, 1, 0, 3])],
    "BUF4": [("fast", ["A"], [0])],
    "BUF": [("buf", ["A"], [0]), ("fast", ["A"], [0])],
    "FLOP": [("flop", ["D"], [0])],
}
CELL_FUNCTION = {"buf": "BUF", "inv": "INV", "nor2": "NOR", "nand2": "NAND", "oai22": "OAI22", "aoi22": "AOI22",
                 "xor2": "XOR", "fast": "BUF", "flop": "INV"}
# fixed functions first, so that flexible ones take what is left
ORDER = ["BUF4", "MUX", "XOR", "OAI22", "NOR", "NAND", "INV", "BUF"]
# how far an XOR looks for an XOR2 before it is built from two gates, in um
XOR_REACH_UM = 12.0


def simulate(assignment, inputs, state):
    """Values of every patch net for one set of inputs and flop contents."""
    values = dict(inputs)
    values[LOW] = 0
    for i in range(8):
        values[f"qn{i}"] = 1 - state[i]
    values["qnlow"] = 1 - state[8]
    pending = [g for g in assignment if g["function"] != "FLOP"]
    while pending:
        waiting = []
        for gate in pending:
            pins = [values.get(net) for net in gate["pin_nets"]]
            if None in pins:
                waiting.append(gate)
                continue
            values[gate["output"]] = FUNCTIONS[CELL_FUNCTION[gate["kind"]]](*pins)
        if len(waiting) == len(pending):
            raise SystemExit("eco: the patch has a loop or an undriven input: "
                             + ", ".join(g["name"] for g in waiting))
        pending = waiting
    return values


def check_function(assignment):
    """The mapped cells against the patch's equations, for every count, flag and input."""
    failures = 0
    for count, flag, take, emit, payload, reads_last, all_read in itertools.product(
            range(256), (0, 1), (0, 1), (0, 1), (0, 1), (0, 1), (0, 1)):
        if emit and not payload:
            continue
        for words in (0, 1, 2, 15, 16, 17, 127, 128, 180, 255, count):
            inputs = {"take": take, "chunk_emit": emit, "payload_n": 1 - payload,
                      "reads_last": reads_last, "all_read": all_read}
            inputs.update({f"aw{i}": (words >> i) & 1 for i in range(8)})
            values = simulate(assignment, inputs, [(count >> i) & 1 for i in range(8)] + [flag])
            low, high = count & 15, count >> 4
            if take:
                expected = (words, int(words & 15 == 0))
            elif emit:
                expected = ((((high - flag) % 16) << 4) | ((low - 1) % 16), int(low == 1))
            else:
                expected = (count, flag)
            expected_last = reads_last | (emit & (low == 1) & (high == 0))
            expected_exit = reads_last | (payload & all_read & flag & (high == 0))
            got = (sum(values[f"d{i}"] << i for i in range(8)), values["dlow"])
            if (got, values["last"], values["exit"]) != (expected, expected_last, expected_exit):
                failures += 1
                if failures <= 5:
                    print(f"eco: mismatch count {count} flag {flag} take {take} emit {emit} payload {payload} "
                          f"reads_last {reads_last} all_read {all_read} words {words}: next {got} for "
                          f"{expected}, last {values['last']} for {expected_last}, exit {values['exit']} "
                          f"for {expected_exit}")
    return failures


def place_of(inst, dbu):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def place_gates(gates, flops, anchors, clusters, centre):
    """Spare cells for the gates, each in the allowed cluster nearest to the nets it joins.

    Positions are found by averaging each gate's neighbours a few times over,
    then cells are taken in order of scarcity from the nearest cluster that has
    one. An XOR with no XOR2 within reach is built from a NOR2 and an AOI22."""
    points = {name: centre(name) for name in CLUSTERS}
    position = {}
    for flop, cluster in flops.items():
        position[flop] = points[cluster]
    users = {}
    for gate in gates:
        for net in gate["inputs"]:
            users.setdefault(net, []).append(gate["name"])

    def neighbours(gate):
        found = []
        for net in gate["inputs"]:
            if net in position:
                found.append(position[net])
            elif net in anchors:
                found.append(anchors[net])
        for user in users.get(gate["name"], []):
            if user in position:
                found.append(position[user])
        if gate["name"] + "@load" in anchors:
            found.append(anchors[gate["name"] + "@load"])
        return found

    movable = [gate for gate in gates if gate["function"] != "FLOP"]
    middle = (sum(p[0] for p in points.values()) / len(points), sum(p[1] for p in points.values()) / len(points))
    for gate in movable:
        position[gate["name"]] = points[HOME[gate["name"]]] if gate["name"] in HOME else middle
    for _ in range(30):
        for gate in movable:
            if gate["name"] in HOME:
                continue
            found = neighbours(gate)
            position[gate["name"]] = (sum(p[0] for p in found) / len(found), sum(p[1] for p in found) / len(found))

    free = {name: {kind: list(cells) for kind, cells in clusters[name].items()} for name in CLUSTERS}
    assignment = []

    def take(name, function, pin_inputs, point, reach=None):
        for cluster in sorted(CLUSTERS, key=lambda c: math.dist(points[c], point)):
            if reach is not None and math.dist(points[cluster], point) > reach:
                return None
            for kind, pins, mapping in WAYS[function]:
                if free[cluster].get(kind):
                    inst = free[cluster][kind].pop(0)
                    pin_nets = [LOW if index == LOW else pin_inputs[index] for index in mapping]
                    entry = {"name": name, "function": function, "kind": kind, "inst": inst,
                             "cluster": cluster, "pins": pins, "pin_nets": pin_nets, "output": name}
                    assignment.append(entry)
                    position[name] = points[cluster]
                    return entry
        raise SystemExit(f"eco: no spare cell left for {name} ({function})")

    for flop, cluster in flops.items():
        gate = next(g for g in gates if g["name"] == flop)
        inst = free[cluster]["flop"].pop(0)
        assignment.append({"name": flop, "function": "FLOP", "kind": "flop", "inst": inst, "cluster": cluster,
                           "pins": ["D"], "pin_nets": gate["inputs"], "output": flop})
    for function in ORDER:
        for gate in movable:
            if gate["function"] != function:
                continue
            point = position[gate["name"]]
            if function == "XOR":
                if take(gate["name"], "XOR", gate["inputs"], point, XOR_REACH_UM) is None:
                    a, b = gate["inputs"]
                    take(gate["name"] + "_n", "NOR", [a, b], point)
                    take(gate["name"], "XOR22", [a, b, gate["name"] + "_n"], point)
            else:
                take(gate["name"], function, gate["inputs"], point)
    return assignment


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("folder")
    parser.add_argument("--check-only", action="store_true")
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.input)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # spare cells by cluster, free ones only
    clusters = {}
    for inst in block.getInsts():
        match = re.match(r"^spare_(\d+_\d+)_(\w+)_(\d)$", inst.getName())
        if match:
            clusters.setdefault(match.group(1), {}).setdefault(match.group(2), []).append(inst)
    for cluster in clusters.values():
        for cells in cluster.values():
            cells.sort(key=lambda inst: inst.getName())

    def centre(name):
        boxes = [inst.getBBox() for cells in clusters[name].values() for inst in cells]
        return (sum(b.xMin() + b.xMax() for b in boxes) / 2 / len(boxes) / dbu,
                sum(b.yMin() + b.yMax() for b in boxes) / 2 / len(boxes) / dbu)

    # where the patch's outside nets are, by the driver or load they meet
    anchors = {}
    for signal, tap in TAPS.items():
        if tap[0] == "net":
            driver = block.findNet(tap[1]).getFirstOutput()
            anchors[signal] = place_of(driver.getInst(), dbu)
        else:
            anchors[signal] = place_of(block.findInst(tap[1]), dbu)
    for inst_name, pin, signal in MOVES:
        anchors.setdefault(signal + "@load", []).append(place_of(block.findInst(inst_name), dbu))
    for signal in ("last", "exit"):
        points = anchors.pop(signal + "@load")
        anchors[signal + "@load"] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    gates = [{"name": name, "function": function, "inputs": inputs} for name, function, inputs in LOGIC]
    assignment = place_gates(gates, FLOP_CLUSTERS, anchors, clusters, centre)

    failures = check_function(assignment)
    print(f"eco: {len(assignment)} spare cells in {len({g['cluster'] for g in assignment})} clusters, "
          f"function {'matches' if failures == 0 else f'fails in {failures} cases'}")
    if failures:
        sys.exit(1)
    with open(f"{arguments.folder}/eco_map.txt", "w") as report:
        report.write(f"{'gate':8s} {'function':8s} {'cell':28s} pins\n")
        for gate in assignment:
            pins = " ".join(f"{pin}={net}" for pin, net in zip(gate["pins"], gate["pin_nets"]))
            report.write(f"{gate['name']:8s} {gate['function']:8s} {gate['inst'].getName():28s} {pins}\n")
    if arguments.check_only:
        return

    # nets: the taps, one new net for each gate output, the flops' QN scan links
    nets = {}
    for signal, tap in TAPS.items():
        if tap[0] == "net":
            net = block.findNet(tap[1])
        else:
            inst = block.findInst(tap[1])
            net = inst.findITerm(tap[2]).getNet() if inst else None
        if net is None:
            raise SystemExit(f"eco: no net for {signal} at {tap[1:]}")
        nets[signal] = net
    for gate in assignment:
        if gate["function"] == "FLOP":
            nets[gate["output"]] = gate["inst"].findITerm("QN").getNet()
        else:
            nets[gate["output"]] = odb.dbNet_create(block, f"eco_section_{gate['output']}")

    changed = set()
    for net in nets.values():
        changed.add(net.getName())

    # the gates and flops
    for gate in assignment:
        inst = gate["inst"]
        inst.setDoNotTouch(False)
        low = inst.findITerm(gate["pins"][0]).getNet()
        if not low.getName().startswith("spare_"):
            raise SystemExit(f"eco: {inst.getName()} {gate['pins'][0]} is not on its tie net")
        low.setDoNotTouch(False)
        changed.add(low.getName())
        for pin, net_name in zip(gate["pins"], gate["pin_nets"]):
            if net_name == LOW:
                continue
            iterm = inst.findITerm(pin)
            iterm.disconnect()
            iterm.connect(nets[net_name])
        if gate["function"] != "FLOP":
            inst.findITerm("Y").connect(nets[gate["output"]])

    # release 1.2's last and end of PAYLOAD give way to the patch's
    for inst_name, pin, signal in MOVES:
        iterm = block.findInst(inst_name).findITerm(pin)
        if iterm.getNet().getName() != MOVED_FROM:
            raise SystemExit(f"eco: {inst_name}/{pin} is not on {MOVED_FROM}")
        iterm.disconnect()
        iterm.connect(nets[signal])

    for name in changed:
        if name.startswith("spare_") and name.endswith("_low"):
            block.findNet(name).setDoNotTouch(True)

    odb.write_db(db, arguments.output)

    with open(f"{arguments.folder}/eco_spares.txt", "w") as used:
        for gate in sorted(assignment, key=lambda g: g["inst"].getName()):
            used.write(f"{gate['inst'].getName()}\n")
    with open(f"{arguments.folder}/eco_nets.txt", "w") as listed:
        for name in sorted(changed):
            listed.write(f"{name}\n")
    print(f"eco: {len(changed)} nets changed, written {arguments.output}")


main()
