#!/usr/bin/env python3
"""The partition cell of a merged top GDS against the partition's own GDS, shape for shape."""
import argparse
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db


def hierarchy(path, name):
    """The cell and everything below it, alone in a layout of its own, with empty layers dropped."""
    source = db.Layout()
    try:
        source.read(path)
    except RuntimeError:
        return None
    if not source.has_cell(name):
        return None
    layout = db.Layout()
    layout.dbu = source.dbu
    layout.create_cell(name).copy_tree(source.cell(name))
    for index in list(layout.layer_indexes()):
        if all(cell.shapes(index).is_empty() for cell in layout.each_cell()):
            layout.delete_layer(index)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_gds")
    parser.add_argument("partition_gds")
    parser.add_argument("--cell", default="uac_slice")
    arguments = parser.parse_args()

    top = hierarchy(arguments.top_gds, arguments.cell)
    partition = hierarchy(arguments.partition_gds, arguments.cell)
    for layout, path in ((top, arguments.top_gds), (partition, arguments.partition_gds)):
        if layout is None:
            print(f"eco gds: {path} cannot be read or holds no cell {arguments.cell}", file=sys.stderr)
            return 1

    # The merge reads every standard cell from the kit's GDS and again from the
    # partition's, and KLayout joins cells of one name, so the top holds each
    # standard-cell shape twice. Duplicates are not counted as a difference.
    flags = db.LayoutDiff.NoLayerNames | db.LayoutDiff.IgnoreDuplicates | db.LayoutDiff.Silent
    if not db.LayoutDiff().compare(top, partition, flags):
        print(f"eco gds: {arguments.cell} in {arguments.top_gds} differs from {arguments.partition_gds}",
              file=sys.stderr)
        return 1
    print(f"eco gds: {arguments.cell} in {arguments.top_gds} equals {arguments.partition_gds}, "
          f"{top.cells()} cells on {len(list(top.layer_indexes()))} layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
