import pya

# set by klayout -rd
source = gds  # noqa: F821
target = png  # noqa: F821
properties = lyp  # noqa: F821
size = int(pixels)  # noqa: F821

view = pya.LayoutView()
view.load_layout(source, True)
view.load_layer_props(properties)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# routing and power metals only, so that the floorplan reads at this size
shown = {"Metal2.drawing", "Metal3.drawing", "Metal4.drawing", "Metal5.drawing", "TopMetal1.drawing",
         "TopMetal2.drawing"}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.name in shown
    layers.next()

box = view.box()
height = int(size * box.height() / box.width())
view.save_image(target, size, height)
