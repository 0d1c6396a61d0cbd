import pya

picture = pya.Layout()
picture.dbu = 0.001
top = picture.create_cell("picture")
palette = [0xc0504d, 0x4f81bd, 0x9bbb59, 0x8064a2, 0x4bacc6, 0xf79646, 0x7f6000, 0xd16ba5, 0x5a5a5a]
entries = []
with open(shapes) as listing:
    for line in listing:
        kind, *box = line.split()
        entries.append((kind, pya.Box(*map(int, box))))

# Cells of modules with few instances share grey, the others get a colour
sizes = {}
for kind, _ in entries:
    sizes[kind] = sizes.get(kind, 0) + 1
modules = sorted((k for k in sizes if k.startswith("cell:") and sizes[k] >= 200), key=lambda k: -sizes[k])
colours = {"die": (0xffffff, 0x000000), "cell": (0xb0b0b0, 0xb0b0b0)}
for number, module in enumerate(modules[:len(palette)]):
    colours[module] = (palette[number], palette[number])
colours.update({"macro": (0xf0d8a8, 0x8a5a00), "met4": (0x2e9e5b, 0x2e9e5b), "met5": (0x3050c0, 0x3050c0),
                "wire:met3": (0x5b8fd0, 0x5b8fd0), "wire:met4": (0xb02020, 0xb02020)})
layers = {kind: picture.layer(pya.LayerInfo(number + 1, 0)) for number, kind in enumerate(colours)}
for kind, box in entries:
    if kind not in layers:
        kind = "cell"
    top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for kind, (fill, frame) in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source_cellview = 0
    properties.source_layer_index = layers[kind]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(output, int(width), int(height))
