import pya

view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(layers)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 1300)
print("wrote", png)
