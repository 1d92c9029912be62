import glob
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def merge(map_file, def_file, out_file, lef_files, gds_files, allowed_empty):
    options = db.LoadLayoutOptions()
    options.lefdef_config.map_file = map_file
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cells()[0]

    # CELLS FROM THE GDS FILES
    # The DEF reader draws each macro from its LEF. Those cells are emptied and filled from the first GDS that
    # has them, so the block's own copies of the kit's cells are not doubled by the kit's library.
    macros = {}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            macros[cell.name] = cell
    for file in gds_files:
        source = db.Layout()
        source.read(file)
        for name, cell in macros.items():
            if cell.is_empty() and source.has_cell(name):
                cell.copy_tree(source.cell(name))
    empty = sorted(name for name, cell in macros.items() if cell.is_empty() and cell.parent_cells() > 0)
    missing = [name for name in empty if name not in allowed_empty]

    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(out_file, save)
    print("gds: %s, top %s, %d macro cells, empty: %s" % (out_file, top.name, len(macros), ", ".join(empty) or "none"))
    if missing:
        print("FAIL gds: no layout for %s" % ", ".join(missing))
        return 1
    return 0


def summary(run_dir):
    # run_drc.py exits 1 on any violation as well as on a fault, so its merged result database decides.
    files = sorted(glob.glob("%s/*_full.lyrdb" % run_dir))
    if not files:
        print("FAIL drc: no merged result database in %s" % run_dir)
        return 1
    counts = {}
    for file in files:
        root = ElementTree.parse(file).getroot()
        for item in root.iter("item"):
            category = item.findtext("category").strip("'")
            counts[category] = counts.get(category, 0) + 1
    for category in sorted(counts):
        print("DRC %s %d" % (category, counts[category]))
    total = sum(counts.values())
    print("chip-trial-drc: %d rules fired, %d markers" % (len(counts), total))
    return 1 if total else 0


if __name__ == "__main__":
    if sys.argv[1] == "merge":
        map_file, def_file, out_file, lefs, gds, allowed = sys.argv[2:8]
        sys.exit(merge(map_file, def_file, out_file, lefs.split(), gds.split(), allowed.split()))
    sys.exit(summary(sys.argv[2]))
