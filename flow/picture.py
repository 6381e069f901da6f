import re

import pya

# signal layers only, since M6 to M9 carry mostly the supply grid
colors = {"M2": 0x3060ff, "M3": 0x30c040, "M4": 0xe03030, "M5": 0xe0c020}

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current().dup()
    match = re.match(r"^\s*\d+\s*/\s*0\s+(M\d) drawing", props.name)
    props.visible = bool(match and match.group(1) in colors)
    if props.visible:
        props.fill_color = colors[match.group(1)]
        props.frame_color = colors[match.group(1)]
        props.dither_pattern = 0
    view.set_layer_properties(iterator, props)
    iterator.next()

view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(out, int(width), int(height))
