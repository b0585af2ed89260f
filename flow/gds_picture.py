import klayout.lay as lay

# signal layers M2 to M7 and the macro outlines; the supply mesh on M8 and M9 would hide the rest
COLOURS = {20: 0x4a90d9, 30: 0x7fbf3f, 40: 0xd9a441, 50: 0xd95f4a, 60: 0x9b59b6, 70: 0x2c3e50}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_path, True)
view.add_missing_layers()
for node in view.each_layer():
    colour = COLOURS.get(node.source_layer)
    node.visible = colour is not None
    if colour is not None:
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.transparent = True
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1600, 1000)
