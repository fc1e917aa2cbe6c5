# Routed layout picture
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 5:
    sys.exit("usage: route_image.py TECH.lyt DESIGN.def LEF_LIST_FILE OUT.png")
tech_file, def_file, lef_list_file, png_file = sys.argv[1:]

# Read the routed DEF with the kit's layer map
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
with open(lef_list_file) as handle:
    lef_files = handle.read().split()
config.lef_files = lef_files
config.produce_cell_outlines = False
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)
print(f"image: read {def_file}")

# Outline the macros on a layer of their own
# Macros are the LEF cells larger than 5 um each way.
macro_layer = layout.layer(235, 10)
for cell in layout.each_cell():
    box = cell.bbox()
    if not cell.is_top() and box.width() * layout.dbu > 5.0 and box.height() * layout.dbu > 5.0:
        cell.shapes(macro_layer).insert(box)

# Style the routing layers, lower layers fainter
styles = {
    (235, 10): (0x404040, 0xd0d0d0, 0),
    (20, 0): (0x9fb8d8, 0x9fb8d8, 1),
    (30, 0): (0x8fd0a0, 0x8fd0a0, 1),
    (40, 0): (0xe0c070, 0xe0c070, 1),
    (50, 0): (0x3070d0, 0x3070d0, 1),
    (60, 0): (0xd04040, 0xd04040, 1),
    (70, 0): (0x8040c0, 0x8040c0, 1),
}
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    style = styles.get((info.layer, info.datatype))
    if style is None:
        continue
    frame, fill, dither = style
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    node.transparent = True
    view.insert_layer(view.end_layers(), node)

# Render the whole die, small
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 760)
print(f"image: wrote {png_file}")
