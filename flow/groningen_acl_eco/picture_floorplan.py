# Top floorplan picture

import re
import xml.etree.ElementTree as ElementTree
import pya

# Read the merged layout
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
die = top.dbbox()
dbu = layout.dbu
print("picture: read %s, top %s, %.2f x %.2f um" % (gds, top.name, die.width(), die.height()))

# Find M2 to M5 in the kit's layer list
routing = {}
for entry in ElementTree.parse(lyp).getroot().iter("properties"):
    words = (entry.findtext("name") or "").split()
    source = re.match(r"(\d+)/(\d+)@", entry.findtext("source") or "")
    if source and len(words) >= 2 and words[-1] == "drawing" and words[-2] in ("M2", "M3", "M4", "M5"):
        routing[words[-2]] = layout.find_layer(int(source.group(1)), int(source.group(2)))
print("picture: routing layers " + " ".join(sorted(routing)))

# Read the macro sizes
sizes = {}
for path in lefs.split():
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))
            macro = None
print("picture: macros " + ", ".join("%s %g x %g" % (name, *size) for name, size in sorted(sizes.items())))

# Add the drawing layers
layers = {}
for number, name in enumerate(["M5 signal", "die", "partition", "ring", "link", "DMA", "fence", "halo",
                               "partition label", "link label", "DMA label", "PLL label"] + sorted(sizes)):
    layers[name] = layout.layer(pya.LayerInfo(1000 + number, 0, name))
top.shapes(layers["die"]).insert(die)

# Keep the M5 signal wires
# The M5 supply straps are 0.12 um wide and signal wires at most 0.024 um,
# so the width tells them apart.
for cell in layout.each_cell():
    for shape in cell.shapes(routing["M5"]).each():
        box = shape.bbox()
        if min(box.width(), box.height()) * dbu < 0.1:
            cell.shapes(layers["M5 signal"]).insert(shape)

# Outline the partitions, the macros and the PLL ring
# The macros' cells in the merged GDS are empty, so their LEF sizes stand in.
partitions = []
for instance in top.each_inst():
    name = instance.cell.name
    if name == "acl_port":
        partitions.append(instance.dbbox())
        top.shapes(layers["partition"]).insert(instance.dbbox())
        for child in instance.cell.each_inst():
            if child.cell.name in sizes:
                outline = pya.DBox(0, 0, *sizes[child.cell.name])
                top.shapes(layers[child.cell.name]).insert(outline.transformed(instance.dcplx_trans * child.dcplx_trans))
    elif name in sizes:
        outline = pya.DBox(0, 0, *sizes[name]).transformed(instance.dcplx_trans)
        top.shapes(layers[name]).insert(outline)
        if name == "acl_pll":
            pll = outline
            ring = outline.enlarged(10, 10)
            top.shapes(layers["ring"]).insert(ring)
print("picture: %d partitions, %d macros" % (len(partitions), sum(top.shapes(layers[name]).size() for name in sizes)))

# Read the fences, the partition names and the station cells from the DEF
# The cells go in after the whole file is read, because each insertion
# makes the next size query update the whole layout.
fences = []
names = {}
stations = {"link": [], "DMA": []}
orientations = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
section = None
for line in open(def_file):
    if line.startswith(("REGIONS", "COMPONENTS")):
        section = line.split()[0]
        continue
    if line.startswith("END"):
        section = None
        continue
    if section == "REGIONS" and line.lstrip().startswith("-"):
        corners = [int(number) / 1000 for number in re.findall(r"-?\d+", line.split("+")[0])]
        fences.append(pya.DBox(*corners[-4:]))
    elif section == "COMPONENTS" and line.startswith("    - "):
        words = line.split()
        place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
        if not place:
            continue
        corner = pya.DPoint(int(place.group(1)) / 1000, int(place.group(2)) / 1000)
        if words[2] == "acl_port":
            names[words[1]] = (corner, orientations.get(place.group(3), place.group(3)))
        elif words[1].startswith(("u_link", "u_dma_stage")):
            size = layout.cell(words[2]).dbbox()
            kind = "link" if words[1].startswith("u_link") else "DMA"
            stations[kind].append(pya.DBox(corner.x, corner.y, corner.x + size.width(), corner.y + size.height()))
for fence in fences:
    top.shapes(layers["fence"]).insert(fence)
for kind, boxes in stations.items():
    for box in boxes:
        top.shapes(layers[kind]).insert(box)
print("picture: %d DMA fences, %d link station cells, %d DMA station cells" % (len(fences), len(stations["link"]), len(stations["DMA"])))

# Write the labels
# The glyphs are polygons of KLayout's own font, which scale with the die.
# That font has capitals only.
font = pya.TextGenerator.default_generator()
cap_height = 10.0

def label(text, centre, layer, halo=True):
    glyphs = font.text(text, dbu, cap_height / 0.7)
    box = glyphs.bbox()
    glyphs.move(int(centre.x / dbu) - box.center().x, int(centre.y / dbu) - box.center().y)
    top.shapes(layers[layer]).insert(glyphs)
    if halo:
        top.shapes(layers["halo"]).insert(glyphs.sized(int(1.0 / dbu)))

for name, (corner, orientation) in sorted(names.items()):
    for box in partitions:
        if box.p1.distance(corner) < 0.01:
            label("PORT %s %s" % (re.sub(r"\D", "", name), orientation), box.center(), "partition label")
label("PLL", pll.center(), "PLL label", halo=False)
links = pya.DBox()
for box in stations["link"]:
    links += box
label("LINKS", links.center(), "link label")

# Label each DMA fence on its side with more room
for number, fence in enumerate(sorted(fences, key=lambda fence: fence.bottom)):
    room_above = (ring.bottom if ring.bottom >= fence.top else die.top) - fence.top
    room_below = fence.bottom - (ring.top if ring.top <= fence.bottom else die.bottom)
    offset = cap_height / 2 + 3
    y = fence.top + offset if room_above > room_below else fence.bottom - offset
    label("DMA %d" % number, pya.DPoint(fence.center().x, y), "DMA label")

# Colour the layers, later ones on top
view = pya.LayoutView()
for key, value in {"drawing-workers": "4", "background-color": "#ffffff", "grid-visible": "false",
                   "grid-show-ruler": "false", "text-visible": "false", "inst-visible": "false",
                   "ghost-cells-visible": "false"}.items():
    view.set_config(key, value)
view.show_layout(layout, True)
view.clear_layers()

def show(layer, fill, frame=None, width=1, hollow=False, hatched=False):
    properties = pya.LayerPropertiesNode()
    information = layout.get_info(layer)
    properties.source = "%d/%d@1" % (information.layer, information.datatype)
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.width = width
    properties.dither_pattern = 1 if hollow else 5 if hatched else 0
    view.insert_layer(view.end_layers(), properties)

navy = 0x1a2a6c
purple = 0x8e44ad
teal = 0x138d75
red = 0xb03a2e
for layer in (routing["M2"], routing["M3"], routing["M4"], layers["M5 signal"]):
    show(layer, 0xd4d4d4)
show(layers["die"], 0xffffff, 0x606060, hollow=True)
show(layers["link"], purple)
show(layers["DMA"], teal)
show(layers["fence"], teal, width=2, hollow=True)
show(layers["ring"], red, width=2, hatched=True)
colours = {"fakeram_256x64": 0x3b7dd8, "fakeregfile_64x64": 0xe67e22, "fakeram7_128x64": 0x4caf50, "acl_pll": red}
for name in sorted(sizes):
    show(layers[name], colours.get(name, 0x808080), 0x303030)
show(layers["partition"], navy, width=4, hollow=True)
show(layers["halo"], 0xffffff)
show(layers["partition label"], navy)
show(layers["link label"], purple)
show(layers["DMA label"], teal)
show(layers["PLL label"], 0xffffff)

# Draw the whole die
view.max_hier()
view.zoom_fit()
view.save_image_with_options(png, 960, 960, 0, 2, 0, pya.DBox(), False)
print("picture: " + png)
