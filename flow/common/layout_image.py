import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# the DEF with the kit's LEF views
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform, "lef", name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
    )
]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE : 235/0"
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# a flat picture: cells by kind, then the M5 straps and pins
kinds = [
    ("logic", r".", "#d8d8d8"),
    ("buffers", r"^(BUF|INV|HB)", "#7fbf7f"),
    ("flops", r"^(SDF|DFF)", "#4f6fbf"),
    ("clock gates", r"^ICG", "#d04040"),
    ("taps", r"^TAPCELL", "#303030"),
]
sizes = {}
for lef in lefdef.lef_files:
    with open(lef) as text:
        for name, width, height in re.findall(
            r"^MACRO (\S+).*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", text.read(), re.M | re.S
        ):
            sizes[name] = db.Box(0, 0, round(float(width) / layout.dbu), round(float(height) / layout.dbu))
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("picture")
drawn = [(picture.layer(index, 0), color) for index, (_, _, color) in enumerate(kinds)]
for inst in top.each_inst():
    master = inst.cell.name
    if master.startswith(("VIA", "FILLER")):
        continue
    for index in reversed(range(len(kinds))):
        if re.search(kinds[index][1], master):
            canvas.shapes(drawn[index][0]).insert(sizes[master].transformed(inst.trans))
            break
layers = {layout.get_info(layer).name: layer for layer in layout.layer_indexes()}
for name, color in (("M5", "#e08020"), ("M5.PIN", "#c00000")):
    if name in layers:
        layer = picture.layer(len(drawn), 0)
        canvas.shapes(layer).insert(top.begin_shapes_rec(layers[name]))
        drawn.append((layer, color))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)
view.clear_layers()
for layer, color in drawn:
    info = picture.get_info(layer)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.fill_color = 0xFF000000 | int(color[1:], 16)
    node.frame_color = 0xFF808080
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1800, 640)
print(f"wrote {png_file}")
