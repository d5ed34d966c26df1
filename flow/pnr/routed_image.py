import pya

design = pya.Layout()
design.read(source)
top = design.top_cell()

# die area, signal layers lowest first, then the M9 supply straps
# Numbers are the platform's layer map. The register files have no layout in the
# stream, so they show as the areas that only M5 and above cross.
styles = [
    ("DIEAREA", 235, 0, 0x606060, 1),
    ("M2", 20, 0, 0xe4e4e4, 0),
    ("M3", 30, 0, 0xd8d0f0, 0),
    ("M4", 40, 0, 0xc0e0c0, 0),
    ("M5", 50, 0, 0xf0d8b0, 0),
    ("M6", 60, 0, 0x90b0e0, 0),
    ("M7", 70, 0, 0xe09090, 0),
    ("M9", 90, 0, 0x6070c0, 1),
]

picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell(top.name)
targets = []
for name, layer, datatype, color, pattern in styles:
    index = design.find_layer(layer, datatype)
    if index is None:
        raise RuntimeError(f"layer {name} ({layer}/{datatype}) not in {source}")
    shapes = pya.Region(top.begin_shapes_rec(index)).merged()
    target = picture.layer(pya.LayerInfo(name))
    canvas.shapes(target).insert(shapes)
    targets.append((target, color, pattern))

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for target, color, pattern in targets:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(target).name}@1"
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1400, 1200)
