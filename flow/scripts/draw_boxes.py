import pya

palette = ["#e6194b", "#3cb44b", "#ffe119", "#4363d8", "#f58231", "#911eb4", "#46f0f0", "#f032e6",
           "#bcf60c", "#fabebe", "#008080", "#9a6324", "#800000", "#808000", "#000075"]

layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell("picture")
layers = {}
for line in open(boxes):
    group, name, x0, y0, x1, y1 = line.split()
    if group not in layers:
        layers[group] = layout.layer(len(layers) + 1, 0, group)
    box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
    if group == "die":
        cell.shapes(layers[group]).insert(pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2,
                                                     pya.DPoint(box.right, box.bottom), box.p1], 0.5))
    else:
        cell.shapes(layers[group]).insert(box)

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for position, group in enumerate(layers):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{position + 1}/0@{index + 1}"
    colour = "#5a6a7a" if group == "macro" else "#000000" if group == "die" else palette[position % len(palette)]
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.name = group
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 1000)
print("wrote", png)
