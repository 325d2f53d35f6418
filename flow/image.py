# Layout picture
import os
import pya

out_dir = os.environ["OUT"]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("brp")

# one layer per kind of shape, drawn in this order
colours = {"die": 0xf4f4f4, "cell": 0x9ab8d8, "flop": 0x2a5d9f, "tap": 0xb0b0b0, "macro": 0xd08030, "pin": 0xc02020}
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours, 1)}
pin_grow = 800
with open(os.path.join(out_dir, "4_place.boxes")) as boxes:
    for line in boxes:
        kind, *numbers = line.split()
        x1, y1, x2, y2 = (int(number) for number in numbers)
        box = pya.Box(x1, y1, x2, y2)
        if kind == "pin":
            box = box.enlarged(pin_grow, pin_grow)
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for kind, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (list(colours).index(kind) + 1, index + 1)
    properties.fill_color = colour
    properties.frame_color = colour if kind != "macro" else 0x804010
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(out_dir, "4_place.png"), 1600, 1040)
print("image: wrote " + os.path.join(out_dir, "4_place.png"))
