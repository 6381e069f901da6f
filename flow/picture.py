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

# cell sizes
sizes = {}
for lef_file in globals().get("lefs", "").split():
    macro = None
    for line in open(lef_file):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# Each SRAM is framed from its LEF size and labelled at its centre. The GDS holds the SRAMs as
# empty cells, whose names the viewer would write at their origins, where mirrored pairs overlap.
view.set_config("ghost-cells-visible", "false")
for instance in view.cellview(0).layout().top_cell().each_inst():
    if instance.cell.is_ghost_cell() and instance.cell.name in sizes:
        macro_box = instance.dcplx_trans * pya.DBox(0, 0, *sizes[instance.cell.name])
        label = pya.Annotation()
        label.p1 = macro_box.p1
        label.p2 = macro_box.p2
        label.outline = pya.Annotation.OutlineBox
        label.style = pya.Annotation.StyleLine
        label.fmt = "SRAM"
        label.fmt_x = ""
        label.fmt_y = ""
        label.main_position = pya.Annotation.PositionCenter
        label.main_xalign = pya.Annotation.AlignCenter
        label.main_yalign = pya.Annotation.AlignCenter
        view.insert_annotation(label)

# a detail, with the cells of one prefix outlined from the DEF and the cell LEF
if "box" in globals():
    x0, y0, x1, y1 = (float(value) for value in box.split())
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
if "frame" in globals():
    outline = pya.Marker(view)
    outline.set(pya.DBox(*(float(value) for value in frame.split())))
    outline.color = 0xff00ff
    outline.frame_color = 0xff00ff
    outline.line_width = 2
if "marks" in globals():
    units = 1000.0
    kept = []
    for line in open(marks):
        words = line.split()
        if words[:1] == ["UNITS"]:
            units = float(words[3])
        if len(words) > 7 and words[0] == "-" and words[1].startswith(prefix) and words[4] in ("PLACED", "FIXED"):
            cell_width, cell_height = sizes[words[2]]
            x, y = float(words[6]) / units, float(words[7]) / units
            marker = pya.Marker(view)
            kept.append(marker)
            marker.set(pya.DBox(x, y, x + cell_width, y + cell_height))
            marker.color = 0xffffff
            marker.frame_color = 0xffffff
            marker.line_width = 2
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(out, int(width), int(height))
