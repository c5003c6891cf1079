# GDS merge of a routed level
#
# Run as: klayout -zz -r flow/gds.py -rd def=DEF -rd top=TOP -rd lefs="LEF ..." -rd gds="GDS ..."
#   -rd allow_empty=REGEXP -rd out=GDS

import re
import sys

import pya


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# Read the settings
settings = {}
for name in ("def", "top", "lefs", "gds", "allow_empty", "out", "tech"):
    if name not in globals():
        fail(f"-rd {name}=... is missing")
    settings[name] = globals()[name]

# Read the routed DEF with the platform's layer map
# The technology file names its LEF relative to the DEF's folder, so a DEF read from elsewhere would lose
# its vias with a warning only. Every LEF is given here by its full path instead.
technology = pya.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = settings["lefs"].split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(settings["def"], options)
top = layout.cell(settings["top"])
if top is None:
    fail(f"no cell {settings['top']} in {settings['def']}")
print(f"gds: read {settings['def']}, {layout.cells()} cells")

# Empty the cells drawn from LEF
# They become ghost cells, which the cells' own GDS then fills. Cells met a second time, such as the standard
# cells inside a partition's GDS, keep their first layout.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    cell.clear()
    cell.ghost_cell = True

# Read the cells' layouts
# The readers name a DEF's vias by their layers and cuts alone, so a partition's GDS can hold a via of the
# same name as the level's own but another enclosure. Such a via is renamed in a copy of that GDS before the
# merge, which would otherwise draw the partition with the level's via.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in settings["gds"].split():
    part = pya.Layout()
    part.read(path)
    renamed = 0
    for cell in part.each_cell():
        if not cell.name.startswith("VIA") or not layout.has_cell(cell.name):
            continue
        own = layout.cell(cell.name)
        if own.dbbox() != cell.dbbox():
            cell.name = f"{cell.name}_{part.top_cell().name}"
            renamed += 1
    if renamed:
        copy = settings["out"] + ".part.gds"
        part.write(copy)
        layout.read(copy, merge)
        print(f"gds: merged {path}, {renamed} vias renamed apart from the level's own")
    else:
        layout.read(path, merge)
        print(f"gds: merged {path}")

# Keep the design's own tree
out = pya.Layout()
out.dbu = layout.dbu
out_top = out.create_cell(settings["top"])
out_top.copy_tree(top)

# Check for cells without a layout
# Only the cells that the pattern names (SRAMs with no drawn view) may stay empty.
allowed = re.compile(settings["allow_empty"]) if settings["allow_empty"] else None
errors = 0
for cell in out.each_cell():
    if cell.cell_index() != out_top.cell_index() and cell.is_empty():
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    if cell.cell_index() != out_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: error: {cell.name} is placed nowhere")
        errors += 1
if errors:
    fail(f"{errors} errors, no GDS written")

out.write(settings["out"])
print(f"gds: wrote {settings['out']}, {out.cells()} cells")
