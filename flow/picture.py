# Layout picture of hmc

import pya

# Read the DEF with the LEF abstracts. The names def_file, tech, lefs,
# width and out_file come from KLayout's -rd options.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_inst_names = True
options.lefdef_config.inst_property_name = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# Draw each macro's outline on a layer of its own
macros = layout.layer(pya.LayerInfo(1000, 0, "MACRO"))
for instance in top.each_inst():
    if instance.cell.name.startswith("fakeram"):
        top.shapes(macros).insert(instance.bbox())

# Mark the spare cells on a layer of their own, each widened by half a
# micron, so that a group shows at the picture's scale
spares = layout.layer(pya.LayerInfo(1001, 0, "SPARE"))
spare_count = 0
for instance in top.each_inst():
    name = instance.property(1)
    if name is not None and str(name).startswith("spare_"):
        top.shapes(spares).insert(instance.bbox().enlarged(round(0.5 / layout.dbu)))
        spare_count += 1
if spare_count == 0:
    raise RuntimeError("picture: no spare cell found in the DEF")

# Show the macros in grey under the signal and mesh metal, which is drawn
# half transparent, and leave out the rails on M1 and M2
metal_colours = {
    "M3": 0x2a9d8f, "M4": 0x8ab17d, "M5": 0xe9c46a, "M6": 0xf4a261,
    "M7": 0xe76f51, "M8": 0xb56576, "M9": 0x6d597a,
}
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    if info.name == "MACRO":
        node.fill_color = 0xb0b0b0
        node.frame_color = 0x404040
        node.dither_pattern = 0
    elif info.name == "SPARE":
        node.fill_color = node.frame_color = 0x00f0ff
        node.dither_pattern = 0
    elif info.name in metal_colours:
        node.fill_color = node.frame_color = metal_colours[info.name]
        node.dither_pattern = 0
        node.transparent = True
    else:
        continue
    view.insert_layer(view.end_layers() if info.name == "SPARE" else view.begin_layers(), node)

# Draw the whole die on a white background
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
box = top.dbbox()
view.zoom_box(box)
height = round(int(width) * box.height() / box.width())
view.save_image(out_file, int(width), height)
print(f"picture: wrote {out_file}, {width} x {height} px, {spare_count} spare cells marked")
