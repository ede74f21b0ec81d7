# ----------------------------------------------------------------------------
# layout_image.py  Layout picture colored by unit
# ----------------------------------------------------------------------------
# usage: klayout -zz -r scripts/layout_image.py -rd boxes=X.txt -rd output=Y.png

import pya

COLORS = {
    "macro":             0x404040,
    "u_dot_lane_0":      0x3b6fd4,
    "u_key_store_0":     0x7fa6f0,
    "u_dot_lane_1":      0x2e9e5b,
    "u_key_store_1":     0x86d3a4,
    "u_broadcast_stage": 0xd98c1f,
    "u_operand_input":   0xa04ccf,
    "u_pattern_walker":  0xcf4c9c,
    "u_score_scale":     0xd23c3c,
    "u_row_normalizer":  0xe0b400,
    "u_score_buffer":    0x8a6d00,
    "u_normalize_pass":  0x00a3a3,
    "u_prob_output":     0x5c3c1e,
    "u_csr":             0x777777,
    "clock":             0x000000,
    "mark":              0xff00ff,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
die = None
for line in open(boxes):
    words = line.split()
    if words[0] == "die":
        die = pya.DBox(*map(float, words[1:5]))
        continue
    unit = words[0] if words[0] in COLORS else "other"
    if unit not in layers:
        layers[unit] = layout.layer(len(layers) + 1, 0, unit)
    top.shapes(layers[unit]).insert(pya.DBox(*map(float, words[1:5])))
outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(die)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for unit, index in list(layers.items()) + [("die", outline)]:
    props = pya.LayerPropertiesNode()
    props.source_layer_index = index
    props.source_cellview = 0
    color = COLORS.get(unit, 0xbbbbbb) if unit != "die" else 0x000000
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0 if unit != "die" else 1
    props.transparent = False
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(die.enlarged(2.0, 2.0))
view.save_image(output, 900, 460)
