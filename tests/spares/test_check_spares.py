# scripts/check_spares.py on a database with spares, as built and with bad inputs made in memory,
# without and with a list of spares taken by an ECO
# Run with: openroad -python -exit tests/spares/test_check_spares.py [DB [USED]]
# USED is the list of spares that an ECO took in DB: they are listed in every run, and the
# bad inputs are made in clusters that the ECO left whole.
import contextlib
import io
import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_spares  # noqa: E402

DATABASE = os.path.join(ROOT, "build/flow/uac_slice/results/asap7/uac_slice/base/3_place.odb")
LOGIC = re.compile(r"^(NAND|NOR|AND|OR|AO|OA|XOR|XNOR)[0-9]")


def load():
    db, block, error = check_spares.read(DATABASE)
    if error:
        raise RuntimeError(error)
    return db, block


BASE_USED = set()


def verdicts(block, used=None):
    if BASE_USED:
        used = BASE_USED | (used or set())
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        report = check_spares.run(block, used=used)
    return report.items, output.getvalue()


def find_clusters(block):
    """The clusters that the database's own ECO left whole, for the tests to break."""
    clusters, count = check_spares.find_clusters(block)
    whole = {prefix: cells for prefix, cells in clusters.items()
             if not any(inst.getName() in BASE_USED for inst in cells.values())}
    return whole, count


def remove(block, prefix, cells):
    # odb refuses to disconnect a dont_touch net or cell, so both are freed first
    net = block.findNet(f"{prefix}_low")
    if net is not None:
        net.setDoNotTouch(False)
    for inst in cells.values():
        inst.setDoNotTouch(False)
        odb.dbInst.destroy(inst)
    if net is not None:
        odb.dbNet.destroy(net)


def gaps(block):
    """Each cluster with the farthest row point that its removal leaves, as (distance, prefix), smallest first.

    Only points within the limit of a cluster can lose their cover when it goes,
    so each cluster is tried on the rows and the stretch within the limit of its centre.
    """
    dbu = block.getDbUnitsPerMicron()
    radius = check_spares.RADIUS_UM[block.getName()]
    clusters, _ = check_spares.find_clusters(block)
    centres = check_spares.cluster_centres(block, clusters)
    whole, _ = find_clusters(block)
    segments = check_spares.row_segments(block)
    occupied, _ = check_spares.occupied_rows(block, segments)
    found = []
    for prefix, (x, y) in centres.items():
        if prefix not in whole:
            continue
        others = {name: point for name, point in centres.items() if name != prefix}
        best = 0.0
        for index in occupied:
            y_low, y_high, x_low, x_high = segments[index]
            row_y = (y_low + y_high) / 2 / dbu
            left = max(x_low / dbu, x - radius)
            right = min(x_high / dbu, x + radius)
            if abs(row_y - y) > radius or left > right:
                continue
            distance, _, _ = check_spares.farthest_point(row_y, left, right, others)
            best = max(best, distance)
        found.append((best, prefix))
    return sorted(found)


def widest_gap(block):
    return gaps(block)[-1]


def design_net(block):
    """The output net of a logic gate of the design, for a spare to tap."""
    for inst in block.getInsts():
        if not check_spares.is_design_cell(inst) or not LOGIC.match(inst.getMaster().getName()):
            continue
        for output in check_spares.signal_iterms(inst, "OUTPUT"):
            if output.getNet() is not None and output.getNet().getSigType() == "SIGNAL":
                return output.getNet()
    raise RuntimeError("no logic gate of the design drives a net")


def rewire(block, inst, pin, net):
    """Moves one pin of a spare as an ECO would; the tie net gets its dont_touch back, the cell does not."""
    row, column, _ = check_spares.SPARE_NAME.match(inst.getName()).groups()
    tie = block.findNet(f"spare_{row}_{column}_low")
    tie.setDoNotTouch(False)
    inst.setDoNotTouch(False)
    iterm = inst.findITerm(pin)
    iterm.disconnect()
    iterm.connect(net)
    tie.setDoNotTouch(True)


def take_gates(block, cells):
    """nand2_0 taps a design net and drives inv_0, whose output stays open; returns both names."""
    link = odb.dbNet.create(block, "eco_spare_link")
    rewire(block, cells["nand2_0"], "A", design_net(block))
    rewire(block, cells["nand2_0"], "Y", link)
    rewire(block, cells["inv_0"], "A", link)
    return {cells["nand2_0"].getName(), cells["inv_0"].getName()}


class CheckSpares(unittest.TestCase):
    def test_as_built_passes(self):
        db, block = load()
        items, output = verdicts(block)
        self.assertTrue(items, output)
        self.assertTrue(all(items.values()), output)
        self.assertTrue({"clusters", "distance", "chains"} <= set(items), output)

    def test_free_gate_fails_clusters(self):
        db, block = load()
        clusters, _ = find_clusters(block)
        prefix = sorted(clusters)[0]
        gate = clusters[prefix]["nand2_0"]
        gate.setDoNotTouch(False)
        items, output = verdicts(block)
        self.assertFalse(items["clusters"], output)
        self.assertIn(f"{gate.getName()} not dont_touch", output)
        self.assertTrue(items["distance"], output)

    def test_gated_flop_fails_clock(self):
        db, block = load()
        gated = next((output.getNet() for inst in block.getInsts()
                      if check_spares.CLOCK_GATE.match(inst.getMaster().getName())
                      for output in check_spares.signal_iterms(inst, "OUTPUT") if output.getNet() is not None), None)
        self.assertIsNotNone(gated, "no clock gate drives a net")
        clusters, _ = find_clusters(block)
        clock = clusters[sorted(clusters)[0]]["flop_0"].findITerm("CLK")
        clock.disconnect()
        clock.connect(gated)
        items, output = verdicts(block)
        self.assertFalse(items.get("clock", True), output)
        self.assertRegex(output, r"FAIL clock: .*(behind clock gate|not on clk before the clock tree)")
        self.assertTrue(items["clusters"], output)

    def test_removed_cluster_fails_distance(self):
        db, block = load()
        gap, prefix = widest_gap(block)
        radius = check_spares.RADIUS_UM[block.getName()]
        self.assertGreater(gap, radius, f"no single cluster leaves a row point beyond {radius} um; widest gap "
                           f"{gap:.2f} um without {prefix}")
        clusters, _ = find_clusters(block)
        remove(block, prefix, clusters[prefix])
        items, output = verdicts(block)
        self.assertFalse(items["distance"], output)
        self.assertTrue(items["clusters"], output)
        print(f"without {prefix}: {next(line for line in output.splitlines() if line.startswith('FAIL distance'))}")

    def test_no_spares_fails(self):
        db, block = load()
        clusters, _ = check_spares.find_clusters(block)
        for prefix, cells in clusters.items():
            remove(block, prefix, cells)
        items, output = verdicts(block)
        self.assertFalse(items["clusters"], output)
        self.assertFalse(items["distance"], output)
        self.assertIn("FAIL distance: no clusters", output)


class CheckUsedSpares(unittest.TestCase):
    def test_as_built_with_list_passes(self):
        db, block = load()
        _, prefix = gaps(block)[0]
        clusters, _ = find_clusters(block)
        used = {clusters[prefix]["nand2_0"].getName()}
        items, output = verdicts(block, used)
        self.assertTrue(all(items.values()), output)
        self.assertIn(f"{len(BASE_USED)} of them differ from the spare state", output)
        self.assertIn("distance with untouched clusters:", output)

    def test_taken_gates_unlisted_fail(self):
        db, block = load()
        clusters, _ = find_clusters(block)
        cells = clusters[gaps(block)[0][1]]
        taken = take_gates(block, cells)
        nand = cells["nand2_0"].getName()
        for used in (None, set()):
            items, output = verdicts(block, used)
            self.assertFalse(items["clusters"], output)
            self.assertIn("FAIL clusters: 5 faults", output)
            self.assertIn(f"{nand}/A not on", output)
        items, output = verdicts(block, taken - {nand})
        self.assertIn("FAIL clusters: 3 faults", output)
        self.assertIn(f"{nand}/Y drives eco_spare_link", output)
        items, output = verdicts(block, {nand})
        self.assertIn("FAIL clusters: 2 faults", output)
        self.assertIn(f"{cells['inv_0'].getName()}/A not on", output)

    def test_taken_gates_listed_pass(self):
        db, block = load()
        gap, prefix = gaps(block)[0]
        radius = check_spares.RADIUS_UM[block.getName()]
        self.assertLessEqual(gap, radius, f"every cluster leaves a row point beyond {radius} um when taken")
        clusters, _ = find_clusters(block)
        taken = take_gates(block, clusters[prefix])
        items, output = verdicts(block, taken)
        self.assertTrue(all(items.values()), output)
        if not BASE_USED:
            self.assertIn("2 cells listed in 1 cluster", output)
        self.assertIn(f"{len(BASE_USED) + 2} of them differ from the spare state", output)

    def test_taken_flop(self):
        db, block = load()
        clusters, _ = find_clusters(block)
        flop = clusters[gaps(block)[0][1]]["flop_0"]
        net = design_net(block)
        rewire(block, flop, "D", net)

        # a design input joins the QN net, which still feeds the next scan input
        sink = next(iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT")
        sink.disconnect()
        sink.connect(flop.findITerm("QN").getNet())
        items, output = verdicts(block, set())
        self.assertFalse(items["clusters"], output)
        self.assertIn("FAIL clusters: 2 faults", output)
        self.assertIn(f"{flop.getName()} D not on", output)
        self.assertIn(f"{flop.getName()} QN reaches {sink.getInst().getName()}/", output)
        items, output = verdicts(block, {flop.getName()})
        self.assertTrue(all(items.values()), output)

    def test_flop_output_unlisted_fails(self):
        db, block = load()
        clusters, _ = find_clusters(block)
        flop = clusters[gaps(block)[0][1]]["flop_1"]
        sink = next(iterm for iterm in design_net(block).getITerms() if iterm.getIoType() == "INPUT")
        sink.disconnect()
        sink.connect(flop.findITerm("QN").getNet())
        for used in (None, set()):
            items, output = verdicts(block, used)
            self.assertFalse(items["clusters"], output)
            self.assertIn(f"{flop.getName()} QN reaches", output)
            self.assertTrue(items["chains"], output)

    def test_listed_cluster_reported_as_removed(self):
        db, block = load()
        gap, prefix = widest_gap(block)
        radius = check_spares.RADIUS_UM[block.getName()]
        self.assertGreater(gap, radius, f"no single cluster leaves a row point beyond {radius} um")
        clusters, _ = find_clusters(block)
        items, output = verdicts(block, {clusters[prefix]["buf_0"].getName()})
        self.assertTrue(items["distance"], output)
        self.assertRegex(output, rf"distance with untouched clusters: .* [1-9][0-9]* rows? beyond {radius:g} um")
        self.assertTrue(items["clusters"], output)
        self.assertTrue(items["used"], output)

    def test_listed_names_not_spares_fail(self):
        db, block = load()
        clusters, _ = find_clusters(block)
        prefix = sorted(clusters)[0]
        design = design_net(block).getITerms()[0].getInst().getName()
        for name, fault in ((design, "is not a spare cell"), (f"{prefix}_nand2_9", "is not a spare cell"),
                            (f"{prefix}_tie", "is the tie cell"), ("spare_9999_9999_nand2_0", "is missing")):
            items, output = verdicts(block, {name})
            self.assertFalse(items["used"], output)
            self.assertIn(f"{name} {fault}", output)
            self.assertTrue(items["clusters"], output)

    def test_listed_cell_keeps_master_place_and_inputs(self):
        db, block = load()
        clusters, _ = find_clusters(block)
        prefix = gaps(block)[0][1]
        cells = clusters[prefix]
        nand, nor, buf, inverter = cells["nand2_0"], cells["nor2_0"], cells["buf_0"], cells["inv_1"]
        used = {nand.getName(), nor.getName(), buf.getName(), inverter.getName()}
        smaller = db.findMaster("NAND2xp33_ASAP7_75t_R")
        self.assertIsNotNone(smaller)
        nand.setDoNotTouch(False)
        nand.swapMaster(smaller)
        nor.setDoNotTouch(False)
        nor.setPlacementStatus("NONE")
        buf_name = buf.getName()
        tie = block.findNet(f"{prefix}_low")
        tie.setDoNotTouch(False)
        buf.setDoNotTouch(False)
        odb.dbInst.destroy(buf)
        rewire(block, inverter, "A", odb.dbNet.create(block, "eco_spare_open"))
        items, output = verdicts(block, used)
        self.assertFalse(items["clusters"], output)
        self.assertIn("FAIL clusters: 4 faults", output)
        self.assertIn(f"{inverter.getName()}/A open", output)
        self.assertIn(f"{nand.getName()} is NAND2xp33_ASAP7_75t_R", output)
        self.assertIn(f"{nor.getName()} unplaced", output)
        self.assertIn("missing buf_0", output)
        self.assertFalse(items["used"], output)
        self.assertIn(f"{buf_name} is missing", output)

    def test_list_file(self):
        with tempfile.NamedTemporaryFile("w", suffix=".txt") as handle:
            handle.write("# spares taken\n\nspare_1_2_nand2_0\n  spare_1_2_flop_1  # count\n"
                         "spare_1_2_inv_0 spare_1_2_inv_1\n")
            handle.flush()
            names, faults = check_spares.read_used(handle.name)
        self.assertEqual(names, ["spare_1_2_nand2_0", "spare_1_2_flop_1", "spare_1_2_inv_0", "spare_1_2_inv_1"])
        self.assertEqual(faults, ["line 5 holds 2 names"])

    def test_unreadable_list_fails(self):
        openroad = shutil.which("openroad")
        self.assertIsNotNone(openroad, "openroad is not on the path")
        with tempfile.TemporaryDirectory() as folder:
            result = subprocess.run([openroad, "-python", "-exit", os.path.join(ROOT, "scripts/check_spares.py"),
                                     DATABASE, "--used", os.path.join(folder, "absent.txt")],
                                    capture_output=True, text=True, timeout=600)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL used list:", result.stdout)


if __name__ == "__main__":
    if len(sys.argv) > 1:
        DATABASE = sys.argv[1]
    if len(sys.argv) > 2:
        with open(sys.argv[2]) as listed:
            BASE_USED.update(line.strip() for line in listed if line.strip() and not line.startswith("#"))
    result = unittest.main(argv=[sys.argv[0], "-v"], exit=False).result
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(0 if result.wasSuccessful() else 1)
