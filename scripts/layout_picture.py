import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

kind, def_file, picture = sys.argv[1:4]
width = 1200
um = 1000

# cell groups along the data flow
groups = [
    ("u_pix_in", "pixel input", "#1f77b4"),
    ("u_win_write", "window writer", "#17becf"),
    ("u_search", "search", "#d62728"),
    ("u_vec_post", "vector post-processor", "#ff7f0e"),
    ("u_comp", "compensator", "#2ca02c"),
    ("u_pix_out", "pixel output", "#9467bd"),
    ("u_regs", "registers", "#8c564b"),
    ("memory", "SRAM wrappers", "#e377c2"),
    ("top", "stall, resets and top level", "#bcbd22"),
    ("clock", "clock tree and gates", "#404040"),
    ("buffer", "hold and repair buffers", "#c8c8c8"),
]
unit_names = [group[0] for group in groups[:7]]
memories = ("u_luma_", "u_chroma_", "u_vectors")
tops = ("u_stall", "u_reset_", "u_prev_data_gate", "u_next_data_gate", "prev_wdata", "next_wdata")
clocks = ("clock_buffer", "clock_split", "clkbuf", "clkload", "reg_clk_delay")
fills = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")
outputs = {"X", "Y", "Q", "Q_N", "GCLK"}

# def through the technology, cell and macro lefs
pdk = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef"
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    platform + "/sg13g2_tech.lef",
    platform + "/sg13g2_stdcell.lef",
    pdk + "/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    pdk + "/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
]
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.instance_property_name = "instance"
options.lefdef_config.net_property_name = "net"
layout = db.Layout()
layout.read(def_file, options)
design = layout.top_cell()
die = design.bbox()

masters = {}
boxes = {}
for instance in design.each_inst():
    name = instance.property("instance")
    if name is not None and not instance.cell.name.startswith(fills):
        masters[name] = instance.cell.name
        boxes[name] = instance.bbox()
macros = [name for name, master in masters.items() if master.startswith("RM_")]

# pins of every net
# the layout reader keeps no connections, so they are read from the def text
nets = {}
clock_nets = set()
with open(def_file) as text:
    inside = False
    net = None
    for line in text:
        words = line.split()
        if words[:1] == ["NETS"]:
            inside = True
        elif words[:2] == ["END", "NETS"]:
            break
        elif inside and words[:1] == ["-"]:
            net = words[1].replace("\\", "")
            nets[net] = []
            line = " ".join(words[2:])
        elif words[:1] in (["+"], ["NEW"]):
            net = None
        if inside and net:
            pins = re.findall(r"\( (\S+) (\S+) \)", line.split("+")[0])
            nets[net] += [(cell.replace("\\", ""), pin) for cell, pin in pins]
            if "USE CLOCK" in line:
                clock_nets.add(net)
            if "+" in line:
                net = None


def group_of(name):
    if masters[name].startswith("sg13g2_slgcp") or name.startswith(clocks):
        return "clock"
    if name.startswith(memories):
        return "memory"
    if name.startswith(tops):
        return "top"
    if name.split(".")[0] in unit_names:
        return name.split(".")[0]
    if name.startswith("_"):
        return None
    return "buffer"


# unit of every cell
# synthesis flattened the hierarchy, so only registers keep their unit's prefix, and every unnamed cell takes the
# unit most common among its neighbours, nearest ones first, over nets of at most 32 pins
def cell_groups():
    neighbours = collections.defaultdict(list)
    for net, pins in nets.items():
        cells = [cell for cell, pin in pins if cell in masters]
        if net not in clock_nets and len(cells) <= 32:
            for cell in cells:
                neighbours[cell] += cells
    found = {name: group_of(name) for name in masters if name not in macros}
    unknown = [name for name, group in found.items() if group is None]
    while unknown:
        step = {}
        for name in unknown:
            votes = collections.Counter(found[cell] for cell in neighbours[name] if found.get(cell) in unit_names)
            if votes:
                step[name] = votes.most_common(1)[0][0]
        if not step:
            break
        found.update(step)
        unknown = [name for name in unknown if name not in step]
    return found


# top of the clock tree
# the nets from each port to the clock gates are the roots, and each gate's branch down to its first spread follows
def clock_top():
    output_net = {}
    for net, pins in nets.items():
        for cell, pin in pins:
            if pin in outputs:
                output_net[cell] = net
    loads = {}
    for net, pins in nets.items():
        loads[net] = [cell for cell, pin in pins
                      if pin not in outputs and masters.get(cell, "").startswith(("sg13g2_buf", "sg13g2_slgcp"))]
    above = {}

    def feeds_gate(net):
        if net not in above:
            above[net] = any(masters[cell].startswith("sg13g2_slgcp") or feeds_gate(output_net[cell])
                             for cell in loads[net])
        return above[net]

    roots = set()
    branches = set()
    frontier = ["clk", "reg_clk"]
    while frontier:
        net = frontier.pop()
        (roots if feeds_gate(net) else branches).add(net)
        if feeds_gate(net) or len(loads[net]) == 1:
            frontier += [output_net[cell] for cell in loads[net]]
    return roots, branches


drawing = db.Layout()
drawing.dbu = 1.0 / um
picture_cell = drawing.create_cell("picture")
styles = {}
legend = []


# layers are drawn in the order of their numbers, the highest on top
def layer(number, fill, frame=None, line=1, pattern=0):
    styles[number] = (fill, frame or fill, line, pattern)
    return picture_cell.shapes(drawing.layer(number, 0))


def add_text(shapes, string, x, y, centred=False):
    text = db.Text(string, x, y)
    text.valign = db.VAlign.VAlignCenter
    if centred:
        text.halign = db.HAlign.HAlignCenter
    shapes.insert(text)


def draw_macros():
    outline = layer(5, "#f4f4f4", "#202020", 2)
    backgrounds = layer(58, "#ffffff", "#202020")
    labels = layer(59, "#000000", line=0)
    for name in macros:
        outline.insert(boxes[name])
        label = name.split(".")[0]
        centre = boxes[name].center()

        # the viewer draws texts in its own pixel font, about 16 um a character at this scale
        backgrounds.insert(db.Box(len(label) * 16 * um + 20 * um, 36 * um).moved(centre.x, centre.y))
        add_text(labels, label, centre.x, centre.y, centred=True)
    legend.append((outline, "SRAM macros"))


# pins enlarged to markers and coloured by interface
def draw_pins():
    colours = {"s_axis": "#1f77b4", "s_axil": "#8c564b", "m_axis": "#9467bd", "other": "#000000"}
    markers = {prefix: layer(50 + index, colour) for index, (prefix, colour) in enumerate(colours.items())}
    for index in layout.layer_indexes():
        if not layout.get_info(index).name.endswith(".PIN"):
            continue
        for shape in design.shapes(index).each():
            net = shape.property("net")
            if net not in ("VDD", "VSS"):
                centre = shape.bbox().center()
                marker = db.Box(centre.x - 8 * um, centre.y - 8 * um, centre.x + 8 * um, centre.y + 8 * um)
                markers[net[:6] if net[:6] in colours else "other"].insert(marker)
    legend.append((markers["s_axis"], "s_axis pins"))
    legend.append((markers["s_axil"], "s_axil pins"))
    legend.append((markers["m_axis"], "m_axis pins"))
    legend.append((markers["other"], "clock, reset, scan, test pins"))


def placement():
    cells = {}
    for index, (group, label, colour) in enumerate(groups):
        cells[group] = layer(10 + index, colour)
        legend.append((cells[group], f"{group} ({label})" if group in unit_names else label))
    for name, group in cell_groups().items():
        cells[group or "buffer"].insert(boxes[name])
    draw_macros()
    draw_pins()


# routed wires by layer
# cells and metal1 rails are left out, because at this scale they would cover the wires
def routed():
    roots, branches = clock_top()
    colours = {"Metal2": "#a6c8e8", "Metal3": "#b4dcae", "Metal4": "#e6d49a", "Metal5": "#d2c0e6"}
    wires = {metal: layer(20 + index, colour) for index, (metal, colour) in enumerate(colours.items())}
    supply = {"VDD": layer(30, "#f08000"), "VSS": layer(31, "#1040c0")}
    branch = layer(32, "#ff50ff")
    root = layer(33, "#e00000", line=2)
    for index in layout.layer_indexes():
        metal = layout.get_info(index).name
        if metal not in ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
            continue
        for shape in design.shapes(index).each():
            net = shape.property("net")
            if net in supply:
                supply[net].insert(shape.polygon)
            elif net in roots:
                root.insert(shape.polygon)
            elif net in branches:
                branch.insert(shape.polygon)
            elif metal in wires:
                wires[metal].insert(shape.polygon)
    legend.extend((shapes, f"{metal} signals") for metal, shapes in wires.items())
    legend.append((root, "clock from ports to gates"))
    legend.append((branch, "clock gates to first spread"))
    legend.append((supply["VDD"], "VDD straps"))
    legend.append((supply["VSS"], "VSS straps"))
    draw_macros()
    draw_pins()


if kind == "placement":
    placement()
else:
    routed()
layer(60, "#000000", pattern=1).insert(die)

# legend in rows of four below the die
labels = layer(61, "#000000", line=0)
column = die.width() // 4
for index, (shapes, label) in enumerate(legend):
    x = die.left + (index % 4) * column
    y = die.bottom - 60 * um - (index // 4) * 50 * um
    shapes.insert(db.Box(x, y, x + 30 * um, y + 30 * um))
    add_text(labels, label, x + 45 * um, y + 15 * um)
bottom = die.bottom - 80 * um - (len(legend) - 1) // 4 * 50 * um

view = lay.LayoutView()
view.show_layout(drawing, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for number in sorted(styles):
    fill, frame, line, pattern = styles[number]
    properties = lay.LayerProperties()
    properties.source = f"{number}/0"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
frame = db.Box(die.left - 20 * um, bottom, die.right + 20 * um, die.top + 20 * um).to_dtype(drawing.dbu)
view.save_image_with_options(picture, width, round(width * frame.height() / frame.width()), 0, 1, 0, frame, False)
