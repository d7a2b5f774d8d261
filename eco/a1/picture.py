# Layout pictures of hmc revision A1

import pya

# Read the DEF with the LEF abstracts, keeping instance and net names. The
# names def_file, tech, lefs, width, out_file, zoom_file, zoom_box, used
# and nets come from KLayout's -rd options.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_inst_names = True
options.lefdef_config.inst_property_name = 1
options.lefdef_config.produce_net_names = True
options.lefdef_config.net_property_name = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell
used_spares = set(used.split(","))
changed_nets = set(nets.split(","))

# Mark the macros, the spares, and the spares that A1 uses, each on a layer
# of its own; a spare is widened by half a micron to show at full-die scale
macros = layout.layer(pya.LayerInfo(1000, 0, "MACRO"))
spares = layout.layer(pya.LayerInfo(1001, 0, "SPARE"))
used_layer = layout.layer(pya.LayerInfo(1002, 0, "USED"))
found = set()
for instance in top.each_inst():
    name = instance.property(1)
    if instance.cell.name.startswith("fakeram"):
        top.shapes(macros).insert(instance.bbox())
    elif name is not None and str(name).startswith("spare_"):
        layer = used_layer if str(name) in used_spares else spares
        top.shapes(layer).insert(instance.bbox().enlarged(round(0.5 / layout.dbu)))
        found.add(str(name))
missing = used_spares - found
if missing:
    raise RuntimeError(f"picture: spares not in the DEF: {', '.join(sorted(missing))}")

# Copy the wires and vias of the changed nets to a layer of their own
changed = layout.layer(pya.LayerInfo(1003, 0, "CHANGED"))
routing = {"M1", "M2", "M3", "M4", "V1", "V2", "V3"}
wired = set()
for index in layout.layer_indexes():
    if layout.get_info(index).name not in routing:
        continue
    for shape in top.shapes(index).each():
        net = shape.property(1)
        if net is not None and str(net) in changed_nets:
            top.shapes(changed).insert(shape.polygon)
            wired.add(str(net))
missing = changed_nets - wired
if missing:
    raise RuntimeError(f"picture: no wires found for {', '.join(sorted(missing))}")

# Show the macros in grey, the metal half transparent, the spares in cyan,
# the used spares in magenta and the changed wires in red on top
metal_colours = {
    "M3": 0x2a9d8f, "M4": 0x8ab17d, "M5": 0xe9c46a, "M6": 0xf4a261,
    "M7": 0xe76f51, "M8": 0xb56576, "M9": 0x6d597a,
}
marks = {"SPARE": 0x00f0ff, "USED": 0xff00c8, "CHANGED": 0xe00000}
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    if info.name == "MACRO":
        node.fill_color = 0xb0b0b0
        node.frame_color = 0x404040
        node.dither_pattern = 0
        view.insert_layer(view.begin_layers(), node)
    elif info.name in metal_colours:
        node.fill_color = node.frame_color = metal_colours[info.name]
        node.dither_pattern = 0
        node.transparent = True
        view.insert_layer(view.begin_layers(), node)
for name, index in (("SPARE", spares), ("CHANGED", changed), ("USED", used_layer)):
    node = pya.LayerPropertiesNode()
    info = layout.get_info(index)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = node.frame_color = marks[name]
    node.dither_pattern = 0
    node.width = 2 if name == "CHANGED" else 1
    view.insert_layer(view.end_layers(), node)

# Draw the whole die, then the register slave's corner, on white
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
box = top.dbbox()
view.zoom_box(box)
height = round(int(width) * box.height() / box.width())
view.save_image(out_file, int(width), height)
x0, y0, x1, y1 = (float(value) for value in zoom_box.split(","))
zoom = pya.DBox(x0, y0, x1, y1)
view.zoom_box(zoom)
zoom_height = round(int(width) * zoom.height() / zoom.width())
view.save_image(zoom_file, int(width), zoom_height)
print(f"picture: wrote {out_file} and {zoom_file}, {len(used_spares)} used spares and "
      f"{len(wired)} changed nets marked, {len(found)} spares in all")
