import sys

import klayout.lay as lay

gds, picture = sys.argv[1], sys.argv[2]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.max_hier()

# drawn metal from M2 to M7 by the kit's GDS numbers, lower layers paler
colors = {20: "#c6dbef", 30: "#9ecae1", 40: "#6baed6", 50: "#3182bd", 60: "#08519c",
          70: "#e6550d"}
for node in view.each_layer():
    layer = view.cellview(0).layout().get_info(node.layer_index())
    node.visible = layer.datatype == 0 and layer.layer in colors
    if node.visible:
        node.fill_color = int(colors[layer.layer][1:], 16)
        node.frame_color = node.fill_color
        node.dither_pattern = 1

view.zoom_fit()
view.save_image(picture, 1200, 820)
