import sys

import klayout.db as db
import klayout.lay as lay

dump, picture = sys.argv[1], sys.argv[2]

colors = {
    "macro": "#7f7f7f",
    "logic": "#9ecae1",
    "register": "#3182bd",
    "clock_gate": "#e6550d",
}
other = "#bcbd22"

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rebinner")
layers = {}
with open(dump) as handle:
    for line in handle:
        group, *numbers = line.split()
        box = db.DBox(*map(float, numbers))
        key = group if group in colors or group in ("die",) else "other"
        if key not in layers:
            layers[key] = layout.layer(db.LayerInfo(len(layers) + 1, 0, key))
        top.shapes(layers[key]).insert(box)

names = {info.layer: key for key, info in ((key, layout.get_info(index)) for key, index in layers.items())}
shapes = picture + ".gds"
layout.write(shapes)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(shapes, True)
view.max_hier()

# fill colors by kind
for node in view.each_layer():
    key = names.get(int(node.source.split("/")[0]))
    if key == "die":
        node.fill_color = 0xffffff
        node.frame_color = 0x000000
        node.dither_pattern = 1
    else:
        color = int(colors.get(key, other)[1:], 16)
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0
    node.width = 0

view.zoom_fit()
view.save_image(picture, 900, 600)
print(f"wrote {picture}")
