import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "u_frontend": 0x1f77b4,
    "u_compact": 0x17becf,
    "u_interp": 0x2ca02c,
    "u_capture": 0x98df8a,
    "u_packer": 0xff7f0e,
    "u_edge_store": 0xd62728,
    "u_loop": 0x9467bd,
    "u_tie_store": 0xe377c2,
    "u_axis_out": 0x8c564b,
    "u_apb_regs": 0xbcbd22,
    "u_clkgen": 0x000000,
    "other": 0xd0d0d0,
    "macro": 0x505050,
    "pin": 0xff0000,
    "spare": 0x00e000,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dragontail_cdr")
layers = {}
groups = []
with open(shapes_path) as stream:
    for line in stream:
        group, *corners = line.split()
        x0, y0, x1, y1 = (int(value) for value in corners)
        if group == "die":
            layer = layout.layer(0, 0, "die")
            top.shapes(layer).insert(db.Box(x0, y0, x1, y1))
            continue
        if group == "pin":
            x0, y0, x1, y1 = x0 - 600, y0 - 600, x1 + 600, y1 + 600
        if group == "spare":
            x0, y0, x1, y1 = x0 - 300, y0 - 300, x1 + 300, y1 + 300
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
            groups.append(group)
        top.shapes(layers[group]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("dragontail_cdr").cell_index(), index)

view.add_missing_layers()
for node in view.each_layer():
    if node.source_layer == 0:
        node.frame_color = 0x000000
        node.fill_color = 0xffffff
        node.dither_pattern = 1
        continue
    group = groups[node.source_layer - 1]
    colour = COLOURS.get(group, COLOURS["other"])
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 2 if group == "macro" else 0
    node.name = group

view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1600, 1000)
