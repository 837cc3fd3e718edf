# GDS of the routed design from its DEF and the kit's cell layouts, run by KLayout
import sys

import pya


def main():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options

    # The platform's layer map stays as it is. Its LEF paths are relative to
    # the DEF's folder, so a DEF written elsewhere would lose its vias with
    # only a warning: every LEF is named here by its full path instead.
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        print(f"[ERROR] no cell {top} in {def_file}")
        return 1

    # Cell contents come from the kit's GDS. Cells that LEF alone described
    # are emptied first, apart from the vias that the DEF reader made.
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in cell_gds.split():
        layout.read(gds)

    result = pya.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(top)
    result_top.copy_tree(top_cell)

    errors = 0
    allowed_empty = set(empty_cells.split())
    for cell in result.each_cell():
        if cell.name == top:
            continue
        if cell.is_empty() and cell.name not in allowed_empty:
            print(f"[ERROR] cell {cell.name} has no layout")
            errors += 1
        if cell.parent_cells() == 0:
            print(f"[ERROR] cell {cell.name} is not placed in {top}")
            errors += 1
    if errors:
        return 1

    result.write(out)
    print(f"[INFO] wrote {out} with {result.cells()} cells")
    return 0


sys.exit(main())
