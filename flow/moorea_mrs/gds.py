import os
import sys

import klayout.db as db

def_file, tile_lef, tile_gds, gds_file = sys.argv[1:5]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# the kit's layer map and reader settings, with every LEF named by its full path, since a
# technology file's own LEF paths count from the DEF's folder
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.abspath(tile_lef),
]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cells take their layout from the kit's GDS, and the tiles from theirs once it exists;
# until then a tile keeps its abstract's pins
sources = [
    os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_R_220121a.gds"),
]
tile_has_gds = os.path.exists(tile_gds)
if tile_has_gds:
    sources.append(tile_gds)
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.name == "mrs_tile" and not tile_has_gds:
        continue
    cell.clear()
# the tile's GDS brings its own copies of the kit's cells, which replace the kit's
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for source in sources:
    layout.read(source, merge)

# the top cell and what it instantiates, nothing else
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
if empty:
    sys.exit(f"cells without layout: {' '.join(sorted(empty))}")
# no time stamps, so that the same layout gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(gds_file, save_options)
print(f"wrote {gds_file}, tiles {'from ' + tile_gds if tile_has_gds else 'as abstracts'}")
