# klayout -b -r flow/common/gds.py -rd in_def=DEF -rd out=GDS -rd top=CELL -rd lyt=LYT -rd lefs="..." -rd cells="..." [-rd allow_empty="..."]
import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options

# The technology's LEF paths count from the DEF's folder, so every LEF is named here by its own path.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_cell = layout.cell(top)

# the cells' own layout replaces their LEF abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# macros that the kit ships without layout stay empty cells, black boxes to the decks
allowed = globals().get("allow_empty", "").split()
missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top and cell.name not in allowed]
if missing:
    raise SystemExit(f"gds: no layout for {', '.join(sorted(missing)[:10])}")

# only what the top cell uses
for index in [cell.cell_index() for cell in layout.top_cells() if cell.name != top]:
    layout.prune_cell(index, -1)
layout.write(out)
print(f"GDS {out}: {top_cell.child_instances()} instances")
