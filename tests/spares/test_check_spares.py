# scripts/check_spares.py on a database with spares, as built and with bad inputs made in memory
# Run with: openroad -python -exit tests/spares/test_check_spares.py [DB]
import contextlib
import io
import os
import sys
import unittest

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_spares  # noqa: E402

DATABASE = os.path.join(ROOT, "build/flow/uac_slice/results/asap7/uac_slice/base/3_place.odb")


def load():
    db, block, error = check_spares.read(DATABASE)
    if error:
        raise RuntimeError(error)
    return db, block


def verdicts(block):
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        report = check_spares.run(block)
    return report.items, output.getvalue()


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


def widest_gap(block):
    """The cluster whose removal leaves the farthest row point, with that distance.

    Only points within the limit of a cluster can lose their cover when it goes,
    so each cluster is tried on the rows and the stretch within the limit of its centre.
    """
    dbu = block.getDbUnitsPerMicron()
    radius = check_spares.RADIUS_UM[block.getName()]
    clusters, _ = check_spares.find_clusters(block)
    centres = check_spares.cluster_centres(block, clusters)
    segments = check_spares.row_segments(block)
    occupied, _ = check_spares.occupied_rows(block, segments)
    best = (-1.0, None)
    for prefix, (x, y) in centres.items():
        others = {name: point for name, point in centres.items() if name != prefix}
        for index in occupied:
            y_low, y_high, x_low, x_high = segments[index]
            row_y = (y_low + y_high) / 2 / dbu
            left = max(x_low / dbu, x - radius)
            right = min(x_high / dbu, x + radius)
            if abs(row_y - y) > radius or left > right:
                continue
            distance, _, _ = check_spares.farthest_point(row_y, left, right, others)
            if distance > best[0]:
                best = (distance, prefix)
    return best


class CheckSpares(unittest.TestCase):
    def test_as_built_passes(self):
        db, block = load()
        items, output = verdicts(block)
        self.assertTrue(items, output)
        self.assertTrue(all(items.values()), output)
        self.assertTrue({"clusters", "distance", "chains"} <= set(items), output)

    def test_free_gate_fails_clusters(self):
        db, block = load()
        clusters, _ = check_spares.find_clusters(block)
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
        clusters, _ = check_spares.find_clusters(block)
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
        clusters, _ = check_spares.find_clusters(block)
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


if __name__ == "__main__":
    if len(sys.argv) > 1:
        DATABASE = sys.argv[1]
    result = unittest.main(argv=[sys.argv[0], "-v"], exit=False).result
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(0 if result.wasSuccessful() else 1)
