# Layout pictures from DEF
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Check the mode and arguments
# place: cells, macros, blockages and straps of the placed DEF
# route: routing layers of the routed DEF, with the kit's layer map
# small: macros, floorplan regions, blockages, logic and spare cells, grid dimmed;
# after a metal-only change, the used spares and the changed nets' wires
usage = ("usage: layout_image.py place DESIGN.def LEF_LIST_FILE OUT.png\n"
         "       layout_image.py small DESIGN.def LEF_LIST_FILE OUT.png [--used FILE] [--nets FILE]\n"
         "       layout_image.py route TECH.lyt DESIGN.def LEF_LIST_FILE OUT.png\n"
         "--used and --nets take a list of names, one a line (used_spares.txt, changed_nets.txt), or the\n"
         "patch; IMAGE_USED_SPARES and IMAGE_CHANGED_NETS name them where the options are left out")
mode = sys.argv[1] if len(sys.argv) > 1 else ""
arguments = sys.argv[2:]
lists = {"--used": os.environ.get("IMAGE_USED_SPARES", ""), "--nets": os.environ.get("IMAGE_CHANGED_NETS", "")}
while mode == "small" and len(arguments) > 3 and arguments[-2] in lists:
    lists[arguments[-2]] = arguments[-1]
    arguments = arguments[:-2]
if mode in ("place", "small") and len(arguments) == 3:
    def_file, lef_list_file, png_file = arguments
elif mode == "route" and len(arguments) == 4:
    tech_file, def_file, lef_list_file, png_file = arguments
else:
    sys.exit(usage)


# Read a list of names, or the spares and nets that a patch names
# A patch names a new net by itself and an existing one by a pin on it; the
# pins come back apart, as INSTANCE/PIN, for the DEF's connections to resolve.
def read_names(path, kind):
    with open(path) as handle:
        lines = [line.split("#")[0].split() for line in handle]
    lines = [words for words in lines if words]
    if not any(words[0] in ("signal", "net", "connect", "move") for words in lines):
        for words in lines:
            if len(words) != 1:
                sys.exit(f"image: small: cannot read line of {path}: {' '.join(words)}")
        return {words[0] for words in lines}, set()
    names = set()
    pins = set()
    for words in lines:
        if words[0] == "connect" and len(words) == 3 and "/" in words[1]:
            if kind == "used":
                names.add(words[1].rsplit("/", 1)[0])
        elif words[0] == "signal" and len(words) == 3 and "/" in words[2]:
            if kind == "nets":
                pins.add(words[2])
        elif words[0] == "net" and len(words) == 2:
            if kind == "nets":
                names.add(words[1])
        elif not (words[0] == "move" and len(words) == 4):
            sys.exit(f"image: small: cannot read patch line of {path}: {' '.join(words)}")
    return names, pins


used_names = read_names(lists["--used"], "used")[0] if lists["--used"] else set()
net_names, net_pins = read_names(lists["--nets"], "nets") if lists["--nets"] else (set(), set())
with open(lef_list_file) as handle:
    lef_files = handle.read().split()

# Set the reader: the kit's layer map, or outlines, blockages and straps
if mode == "route":
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files
    config.produce_cell_outlines = False
else:
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE : 235/5"
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLK : 235/6"
    config.layer_map = db.LayerMap.from_string("\n".join([
        "OUTLINE : 235/5", "PLACEMENT_BLK : 235/6", "DIEAREA : 235/0",
        "M5 : 50/0", "M6 : 60/0", "M7 : 70/0", "M7.PIN : 70/0",
        "M5.PIN : 50/251"]))
    config.create_other_layers = False
options.lefdef_config = config

# Read the DEF
print(f"image: {mode}: reading {def_file} with {len(lef_files)} LEF files")
layout = db.Layout()
layout.read(def_file, options)

# Fill each macro's outline on a layer of its own
# Macros are the LEF cells larger than 5 um each way.
macro_layer = layout.layer(235, 10)
for cell in layout.each_cell():
    box = cell.bbox()
    if not cell.is_top() and box.width() * layout.dbu > 5.0 and box.height() * layout.dbu > 5.0:
        cell.shapes(macro_layer).insert(box)

# Drop the cell names that the reader writes into the outlines
for cell in layout.each_cell():
    for layer_index in layout.layer_indexes():
        texts = [shape for shape in cell.shapes(layer_index).each(db.Shapes.STexts)]
        for shape in texts:
            cell.shapes(layer_index).erase(shape)

# Mark the floorplan from the DEF for the small picture
# The regions are not DEF regions: the lane band is the height of the lane
# macros (fakeram_256x64) across the core, the south region lies under it and
# the north band over it; the core is the extent of the rows.
if mode == "small":
    top = layout.top_cell()
    die_layer = layout.layer(235, 1)
    region_layers = {"south": layout.layer(235, 20), "lane": layout.layer(235, 21), "north": layout.layer(235, 22)}
    blockage_layers = {"hard": layout.layer(235, 30), "soft": layout.layer(235, 31)}
    text_layer = layout.layer(235, 40)

    # Read the die, rows and placement blockages
    number = r"(-?\d+)"
    point = rf"\(\s*{number}\s+{number}\s*\)"
    units = None
    die = None
    rows = []
    blockages = []
    spares = []
    gates = []
    in_blockages = False
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(value) / units for value in re.findall(number, line)]
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                rows.append((x / units, y / units, (x + count * step) / units))
            elif words[0] == "-" and len(words) > 2 and words[2].startswith("ICG"):
                match = re.search(point, line)
                if match is None:
                    sys.exit(f"image: small: cannot read clock gate line: {line.strip()}")
                gates.append((words[1], words[2], float(match.group(1)) / units, float(match.group(2)) / units))
            elif words[0] == "-" and len(words) > 2 and words[1].startswith("spare_"):
                match = re.search(point, line)
                if match is None:
                    sys.exit(f"image: small: cannot read spare cell line: {line.strip()}")
                spares.append((words[1], words[2], float(match.group(1)) / units, float(match.group(2)) / units))
            elif words[0] == "BLOCKAGES":
                in_blockages = True
            elif words[0] == "END" and in_blockages:
                break
            elif in_blockages and "PLACEMENT" in words:
                match = re.search(rf"RECT\s*{point}\s*{point}", line)
                if match is None:
                    sys.exit(f"image: small: cannot read blockage line: {line.strip()}")
                if "PARTIAL" in words:
                    sys.exit(f"image: small: no style for a partial blockage: {line.strip()}")
                kind = "soft" if "SOFT" in words else "hard"
                blockages.append((kind, [float(value) / units for value in match.groups()]))
    if die is None or not rows:
        sys.exit(f"image: small: no DIEAREA or no ROW in {def_file}")

    # Find the core and the lane band
    # A row's top is the next row's bottom; the last row takes the same pitch.
    row_ys = sorted({row[1] for row in rows})
    row_height = min(upper - lower for lower, upper in zip(row_ys, row_ys[1:]))
    core = db.DBox(min(row[0] for row in rows), row_ys[0], max(row[2] for row in rows), row_ys[-1] + row_height)
    lane_boxes = [instance.dbbox() for instance in top.each_inst() if instance.cell.name == "fakeram_256x64"]
    if not lane_boxes:
        sys.exit("image: small: no lane macro (fakeram_256x64) in the DEF")
    band_ly = min(box.bottom for box in lane_boxes)
    band_uy = max(box.top for box in lane_boxes)
    print(f"image: small: core {core.width():.2f} x {core.height():.2f} um, {len(lane_boxes)} lane macros, "
          f"lane band {band_ly:.2f} to {band_uy:.2f} um, {len(blockages)} placement blockages")

    # Draw the die, regions and blockages
    top.shapes(die_layer).insert(db.DBox(*die))
    top.shapes(region_layers["south"]).insert(db.DBox(core.left, core.bottom, core.right, band_ly))
    top.shapes(region_layers["lane"]).insert(db.DBox(core.left, band_ly, core.right, band_uy))
    top.shapes(region_layers["north"]).insert(db.DBox(core.left, band_uy, core.right, core.top))
    for kind, corners in blockages:
        top.shapes(blockage_layers[kind]).insert(db.DBox(*corners))

    # Draw the spare cells, each at its master's size, the used ones apart
    spare_layer = layout.layer(235, 7)
    used_layer = layout.layer(235, 8)
    used_groups = {}
    for name, master, x, y in spares:
        cell = layout.cell(master)
        if cell is None:
            sys.exit(f"image: small: no view of the spare cell master {master}")
        size = cell.dbbox()
        box = db.DBox(x, y, x + size.width(), y + size.height())
        if name in used_names:
            group = re.sub(r"^(spare_[a-z]+_\d+)_.*$", r"\1", name)
            used_groups[group] = used_groups.get(group, db.DBox()) + box
            top.shapes(used_layer).insert(box)
        else:
            top.shapes(spare_layer).insert(box)
    missing = used_names - {spare[0] for spare in spares}
    if missing:
        sys.exit(f"image: small: used spares not in the DEF: {' '.join(sorted(missing))}")
    print(f"image: small: {len(spares)} spare cells drawn, {len(used_names)} of them used")

    # Draw the clock gates, each at its master's size; the gates in front of
    # the SRAM clock pins (instances *.u_gate.u_cell) get a ring 3 um out
    gate_layer = layout.layer(235, 11)
    macro_gates = 0
    for name, master, x, y in gates:
        cell = layout.cell(master)
        if cell is None:
            sys.exit(f"image: small: no view of the clock gate master {master}")
        size = cell.dbbox()
        box = db.DBox(x, y, x + size.width(), y + size.height())
        top.shapes(gate_layer).insert(box)
        if ".u_gate.u_cell" in name.replace("\\", ""):
            macro_gates += 1
            centre = box.center()
            outer = db.DPolygon.ellipse(db.DBox(centre.x - 3.6, centre.y - 3.6, centre.x + 3.6, centre.y + 3.6), 48)
            inner = db.DPolygon.ellipse(db.DBox(centre.x - 3.0, centre.y - 3.0, centre.x + 3.0, centre.y + 3.0), 48)
            top.shapes(gate_layer).insert(db.Region(outer.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu)))
    print(f"image: small: {len(gates)} clock gates drawn, {macro_gates} of them SRAM clock gates, ringed")

    # Ring each group with used spares
    # A cell is under 1 um wide, a pixel or two at the picture's scale, so a
    # ring 4 um outside the used cells marks them.
    for group, extent in sorted(used_groups.items()):
        radius = max(extent.width(), extent.height()) / 2 + 4.0
        centre = extent.center()
        outer = db.DPolygon.ellipse(db.DBox(centre.x - radius - 0.8, centre.y - radius - 0.8,
                                            centre.x + radius + 0.8, centre.y + radius + 0.8), 64)
        inner = db.DPolygon.ellipse(db.DBox(centre.x - radius, centre.y - radius,
                                            centre.x + radius, centre.y + radius), 64)
        ring = db.Region(outer.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu))
        top.shapes(used_layer).insert(ring)
        print(f"image: small: {group} ringed, {radius:.1f} um around ({centre.x:.2f}, {centre.y:.2f}) um")

    # Read the changed nets' wires from the NETS section
    # A pin that the patch names gives its net. Names are compared without
    # the DEF's escapes.
    net_layer = layout.layer(235, 9)
    wanted = {name.replace("\\", "") for name in net_names}
    if wanted or net_pins:
        pin_nets = {}
        wires = {}
        in_nets = False
        pending = []
        with open(def_file) as handle:
            for line in handle:
                if not in_nets:
                    in_nets = line.startswith("NETS ")
                    continue
                if line.startswith("END NETS"):
                    break
                pending.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                words = " ".join(pending).split()
                pending = []
                if len(words) < 2 or words[0] != "-":
                    continue
                name = words[1].replace("\\", "")
                if net_pins:
                    head = " ".join(words[2:words.index("+")] if "+" in words else words[2:])
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        path = instance.replace("\\", "") + "/" + pin
                        if path in net_pins:
                            pin_nets[path] = name
                            wanted.add(name)
                if name in wanted:
                    wires[name] = words
        unresolved = net_pins - set(pin_nets)
        if unresolved:
            sys.exit(f"image: small: pins of the patch on no net of the DEF: {' '.join(sorted(unresolved))}")
        missing = wanted - set(wires)
        if missing:
            sys.exit(f"image: small: changed nets not in the DEF: {' '.join(sorted(missing))}")

        # Draw each wire 0.5 um wide, about two pixels, and each via or patch as a square of that size
        wire_width = 0.5
        half = wire_width / 2
        segments = 0
        for name in sorted(wanted):
            words = wires[name]
            routed = False
            previous = None
            index = 2
            while index < len(words):
                word = words[index]
                if word == "+":
                    routed = words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
                    previous = None
                    index += 3 if routed else 2
                elif not routed or word == ";":
                    index += 1
                elif word == "NEW":
                    previous = None
                    index += 2
                elif word == "(":
                    closing = words.index(")", index)
                    values = words[index + 1:closing]
                    if previous is None and word == "(" and "*" in values[:2]:
                        sys.exit(f"image: small: cannot read a wire of net {name}")
                    x = previous[0] if values[0] == "*" else float(values[0]) / units
                    y = previous[1] if values[1] == "*" else float(values[1]) / units
                    if previous is not None:
                        top.shapes(net_layer).insert(db.DPath([db.DPoint(*previous), db.DPoint(x, y)], wire_width))
                        segments += 1
                    previous = (x, y)
                    index = closing + 1
                elif word in ("MASK", "STYLE", "TAPERRULE"):
                    index += 2
                elif word == "RECT":
                    index = words.index(")", index) + 1
                    top.shapes(net_layer).insert(db.DBox(previous[0] - half, previous[1] - half,
                                                         previous[0] + half, previous[1] + half))
                else:
                    if previous is not None:
                        top.shapes(net_layer).insert(db.DBox(previous[0] - half, previous[1] - half,
                                                             previous[0] + half, previous[1] + half))
                    index += 1
        print(f"image: small: {len(wanted)} changed nets drawn, {segments} wire segments: {' '.join(sorted(wanted))}")

    # Drop the outlines of the top cell, fill, decap and tap cells
    outline_layer = layout.find_layer(235, 5)
    fill_names = ("DECAP", "FILLER", "TAPCELL")
    top.shapes(outline_layer).clear()
    for cell in layout.each_cell():
        if cell.name.startswith(fill_names):
            cell.shapes(outline_layer).clear()

    # Count the logic cells left with an outline
    # Via cells have no outline; macros are taller than 5 um.
    logic_count = 0
    for instance in top.each_inst():
        cell = instance.cell
        if not cell.shapes(outline_layer).is_empty() and cell.bbox().height() * layout.dbu < 5.0:
            logic_count += 1
    print(f"image: small: {logic_count} logic cells drawn")

    # Write the legend and caption under the die
    legend = [
        [((235, 10), "SRAM macro"), ((235, 5), "logic cells"), ((235, 30), "hard blockage"), ((235, 31), "soft blockage")],
        [((235, 22), "north band"), ((235, 21), "lane band"), ((235, 20), "south region"), ((60, 0), "power grid, dimmed")],
        [((235, 7), "spare cells")],
    ]
    if gates:
        legend[2].append(((235, 11), "clock gates; SRAM gates ringed"))
    if used_groups:
        legend[2].append(((235, 8), "used spares, ringed"))
    if wanted:
        legend[2].append(((235, 9), "changed nets"))
    column = (die[2] - die[0]) / 4
    for row_index, items in enumerate(legend):
        y = die[1] - 9.0 - 7.0 * row_index
        for column_index, ((layer, datatype), label) in enumerate(items):
            x = die[0] + column * column_index
            top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x, y, x + 6.0, y + 4.0))
            top.shapes(text_layer).insert(db.DText(label, db.DTrans(x + 8.0, y)))
    caption_y = die[1] - 34.0
    top.shapes(text_layer).insert(db.DText(
        f"cec, {os.path.basename(def_file)}: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um", db.DTrans(die[0], caption_y)))

    # Draw a 20 um scale bar
    bar_x = die[2] - 20.0
    top.shapes(text_layer).insert(db.DBox(bar_x, caption_y, die[2], caption_y + 0.8))
    top.shapes(text_layer).insert(db.DText("20 um", db.DTrans(bar_x - 12.0, caption_y)))

# Set the layer styles: (frame colour, fill colour, dither pattern)
if mode == "place":
    styles = {
        (235, 0): (0x000000, 0x000000, 1),
        (235, 5): (0x3a7bd5, 0x9ec5f0, 1),
        (235, 10): (0x404040, 0xb0b0b0, 0),
        (235, 6): (0xe08020, 0xf5c890, 1),
        (50, 0): (0x70c070, 0x70c070, 1),
        (60, 0): (0xe09090, 0xe09090, 1),
        (70, 0): (0xa070d0, 0xa070d0, 1),
        (50, 251): (0xd02020, 0xd02020, 0),
    }
elif mode == "route":
    styles = {
        (235, 10): (0x404040, 0xd0d0d0, 0),
        (20, 0): (0x9fb8d8, 0x9fb8d8, 1),
        (30, 0): (0x8fd0a0, 0x8fd0a0, 1),
        (40, 0): (0xe0c070, 0xe0c070, 1),
        (50, 0): (0x3070d0, 0x3070d0, 1),
        (60, 0): (0xd04040, 0xd04040, 1),
        (70, 0): (0x8040c0, 0x8040c0, 1),
    }
else:
    # Stack from the bottom up: regions, grid, cells, blockages, macros
    styles = {
        (235, 20): (0xc8a850, 0xf7e4b0, 0),
        (235, 21): (0x70a868, 0xcfe8c8, 0),
        (235, 22): (0x9880c8, 0xe0d6f2, 0),
        (50, 0): (0xe8e8e8, 0xe8e8e8, 0),
        (60, 0): (0xe8e8e8, 0xe8e8e8, 0),
        (70, 0): (0xe8e8e8, 0xe8e8e8, 0),
        (235, 5): (0x2a5fb0, 0x2a5fb0, 0),
        (235, 7): (0xd01010, 0xff3030, 0),
        (235, 30): (0xc03020, 0xe07060, 5),
        (235, 31): (0xe09020, 0xf0b860, 9),
        (235, 10): (0x303030, 0x8c8c8c, 0),
        (235, 9): (0xd000d0, 0xff30ff, 0),
        (235, 8): (0x008030, 0x00c040, 0),
        (235, 11): (0xe07000, 0xffa020, 0),
        (235, 1): (0x000000, 0x000000, 1),
        (235, 40): (0x000000, 0x000000, 0),
    }

# Draw each styled layer
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for (layer, datatype), (frame, fill, dither) in styles.items():
    if layout.find_layer(layer, datatype) is None:
        continue
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    # Draw the small picture opaque in list order
    # Its grid stays see-through: KLayout blends see-through layers with what
    # lies under them, so the light grey only darkens the tints a little.
    node.transparent = mode != "small" or layer in (50, 60, 70)
    if mode == "small" and layer == 235 and datatype in (20, 21, 22):
        node.width = 2
    view.insert_layer(view.end_layers(), node)

# Render the whole die
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true" if mode == "small" else "false")
if mode != "route":
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
view.max_hier()
if mode == "place":
    view.zoom_fit()
    view.save_image(png_file, 1400, 1200)
elif mode == "route":
    view.zoom_fit()
    view.save_image(png_file, 900, 760)
else:
    # Frame the die and the legend, 800 px wide
    view.set_config("text-font", "0")
    frame = db.DBox(die[0] - 3.0, die[1] - 37.0, die[2] + 3.0, die[3] + 3.0)
    view.zoom_box(frame)
    view.save_image(png_file, 800, round(800 * frame.height() / frame.width()))
print(f"image: {mode}: wrote {png_file}")
sys.exit(0)
