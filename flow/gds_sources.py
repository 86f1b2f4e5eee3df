#!/usr/bin/env python3
# ==============================================================================
# gds_sources.py  Macro GDS copies that merge without name clashes
# ==============================================================================

import argparse
import os
import sys

import klayout.db as db


def drawing(layout, cell):
    """Shapes and instances of one cell, comparable between layouts."""
    items = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        items.extend((f"{info.layer}/{info.datatype}", str(shape)) for shape in cell.shapes(index).each())
    items.extend((f"instance {instance.cell.name} x{instance.size()}", str(instance.cplx_trans))
                 for instance in cell.each_inst())
    return sorted(items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--library", required=True, help="cell library GDS that the merge reads first")
    parser.add_argument("--out", required=True)
    parser.add_argument("sources", nargs="+", help="macro GDS files in the order of the merge")
    args = parser.parse_args()

    # ------------------------------------------------------------------------
    # Cells that the merge already holds
    # ------------------------------------------------------------------------

    library = db.Layout()
    library.read(args.library)
    known = {cell.name: (os.path.basename(args.library), drawing(library, cell)) for cell in library.each_cell()}

    # ------------------------------------------------------------------------
    # Each source against what is read before it
    # ------------------------------------------------------------------------

    # The merge adds the shapes of every cell of one name together. A cell
    # drawn as an earlier file draws it is emptied in this copy, so that the
    # merge takes the earlier drawing alone. A cell of the same name drawn
    # otherwise takes the file's own prefix, bottom up, so that its parents
    # compare with their renamed children.
    os.makedirs(args.out, exist_ok=True)
    failed = False
    for path in args.sources:
        source = os.path.basename(path)
        layout = db.Layout()
        layout.read(path)
        tops = [cell.name for cell in layout.top_cells()]
        if tops[0].startswith("RM_IHPSG13_1P_"):
            prefix = "sram" + tops[0].replace("RM_IHPSG13_1P_", "").split("_")[0] + "_"
        else:
            prefix = tops[0] + "_"
        emptied = []
        renamed = []
        for index in layout.each_cell_bottom_up():
            cell = layout.cell(index)
            name = cell.name
            own = drawing(layout, cell)
            if name not in known:
                known[name] = (source, own)
                continue
            if known[name][1] == own:
                emptied.append(cell)
                continue
            if name in tops:
                print(f"error: top cell {name} of {source} is drawn otherwise in {known[name][0]}")
                failed = True
                continue
            new_name = prefix + name
            if new_name in known:
                print(f"error: {new_name} of {source} is already taken")
                failed = True
                continue
            layout.rename_cell(index, new_name)
            known[new_name] = (source, own)
            renamed.append(name)
        for cell in emptied:
            cell.clear()
        out = os.path.join(args.out, source)
        layout.write(out)
        print(f"{source}: {layout.cells()} cells, {len(emptied)} left to an earlier file, "
              f"{len(renamed)} renamed with {prefix}" + (f" ({', '.join(renamed[:3])} ...)" if renamed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
