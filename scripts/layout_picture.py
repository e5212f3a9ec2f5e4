import os
import re
from collections import Counter

import klayout.db as kdb
import klayout.lay as lay
from openroad import Design, Tech

# UNITS
# Synthesis flattens the design, so only registers and wrapper cells keep their unit's prefix.
UNITS = [
    ("u_tone_store", "tone store", 0x1F77B4),
    ("u_est_store", "estimate store", 0x17BECF),
    ("u_cand_gather", "candidate gather", 0xBCBD22),
    ("u_combiner", "combiner", 0xFF7F0E),
    ("u_dematcher", "dematcher", 0x2CA02C),
    ("g_soft", "soft buffers", 0x98DF8A),
    ("u_viterbi", "Viterbi", 0xD62728),
    ("u_crc_check", "CRC check", 0x9467BD),
    ("u_result_out", "result out", 0xE377C2),
    ("u_pass_through", "pass-through", 0x8C564B),
    ("u_apb_regs", "APB registers", 0x6B8EC8),
    ("u_cfg_sync", "configuration sync", 0xC5B0D5),
]
CLOCK_TREE = len(UNITS)
UNASSIGNED = CLOCK_TREE + 1
LEGEND = [(name, color) for _, name, color in UNITS] + [("clock tree", 0x303030), ("unassigned", 0xC8C8C8)]
CLOCK_PREFIXES = ("clkbuf", "clkload", "sram_clock")
NOT_LOGIC = ("FILLER", "DECAP", "TAPCELL")
MAX_FANOUT = 16

# Macro labels from instance names, first match wins.
LABELS = [
    (r"u_tone_store\.g_bank\\?\[(\d+)\\?\]", "tone bank {}"),
    (r"u_viterbi\.g_bank\\?\[(\d+)\\?\]", "survivor bank {}"),
    (r"g_soft\\?\[(\d+)\\?\]", "soft {}"),
    (r"u_est_store", "estimate store"),
]

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def unit_of(name):
    for index, (prefix, _, _) in enumerate(UNITS):
        if name.startswith(prefix):
            return index
    if name.startswith(CLOCK_PREFIXES):
        return CLOCK_TREE
    return None


def label_of(name):
    for pattern, text in LABELS:
        match = re.match(pattern, name)
        if match:
            return text.format(*match.groups())
    return name.split(".")[0]


# CELLS AND MACROS
cells = []
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
    elif not any(word in master.getName() for word in NOT_LOGIC):
        cells.append(inst)
index_of = {inst.getName(): number for number, inst in enumerate(cells)}
unit = [unit_of(inst.getName()) for inst in cells]

# UNIT BY CONNECTIVITY
# An unnamed cell takes the unit that most of its neighbours on small nets have, in waves
# outward from the named registers. Clock and high-fanout nets would join every unit.
neighbours = [[] for _ in cells]
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    members = [index_of[iterm.getInst().getName()] for iterm in net.getITerms()
               if iterm.getInst().getName() in index_of]
    if len(members) < 2 or len(members) > MAX_FANOUT:
        continue
    for member in members:
        neighbours[member].extend(other for other in members if other != member)

while True:
    found = {}
    for number, current in enumerate(unit):
        if current is None:
            votes = Counter(unit[other] for other in neighbours[number]
                            if unit[other] is not None and unit[other] != CLOCK_TREE)
            if votes:
                found[number] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
    if not found:
        break
    for number, value in found.items():
        unit[number] = value
unit = [UNASSIGNED if value is None else value for value in unit]

# DRAWING LAYOUT
layout = kdb.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("picture")
cell_layers = [layout.layer(100 + number, 0) for number in range(len(LEGEND))]
macro_layer = layout.layer(1, 0)
text_layer = layout.layer(2, 0)
grid_layer = layout.layer(3, 0)
die_layer = layout.layer(4, 0)


def box(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


for inst, value in zip(cells, unit):
    top.shapes(cell_layers[value]).insert(box(inst.getBBox()))

die = block.getDieArea()
top.shapes(die_layer).insert(kdb.Path([kdb.Point(die.xMin(), die.yMin()), kdb.Point(die.xMax(), die.yMin()),
                                       kdb.Point(die.xMax(), die.yMax()), kdb.Point(die.xMin(), die.yMax()),
                                       kdb.Point(die.xMin(), die.yMin())], 0))

# The grid is drawn as center lines, since the straps are narrower than a pixel.
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for strap in swire.getWires():
            if strap.isVia() or strap.getTechLayer().getName() not in ("M6", "M7"):
                continue
            x0, y0, x1, y1 = strap.xMin(), strap.yMin(), strap.xMax(), strap.yMax()
            if x1 - x0 > y1 - y0:
                line = [kdb.Point(x0, (y0 + y1) // 2), kdb.Point(x1, (y0 + y1) // 2)]
            else:
                line = [kdb.Point((x0 + x1) // 2, y0), kdb.Point((x0 + x1) // 2, y1)]
            top.shapes(grid_layer).insert(kdb.Path(line, 0))

generator = kdb.TextGenerator.default_generator()


def text(string, height_um):
    return generator.text(string, layout.dbu, height_um / generator.dheight())


def place(region, x, y, upright=False):
    if upright:
        region = region.transformed(kdb.Trans(kdb.Trans.R90))
    extent = region.bbox()
    shift = kdb.Trans(kdb.Vector(x - extent.center().x, y - extent.center().y))
    top.shapes(text_layer).insert(region.transformed(shift))


# Labels run along the long side of each macro, as large as it allows.
for inst in macros:
    outline = inst.getBBox()
    top.shapes(macro_layer).insert(box(outline))
    width, height = outline.getDX() / dbu, outline.getDY() / dbu
    label = label_of(inst.getName())
    upright = height > width
    long_side, short_side = max(width, height), min(width, height)
    sample = text(label, 1.0).bbox()
    size = min(0.45 * short_side, 0.85 * long_side / (sample.width() * layout.dbu), 5.0)
    place(text(label, size), (outline.xMin() + outline.xMax()) // 2, (outline.yMin() + outline.yMax()) // 2, upright)

# LEGEND
# Three rows under the die, in the unit colours.
columns = (len(LEGEND) + 2) // 3
pitch = die.dx() // columns
swatch = int(3.0 * dbu)
for number, (name, _) in enumerate(LEGEND):
    x = die.xMin() + (number % columns) * pitch
    y = die.yMin() - int((6.0 + 6.0 * (number // columns)) * dbu)
    top.shapes(cell_layers[number]).insert(kdb.Box(x, y, x + swatch, y + swatch))
    region = text(name, 2.6)
    extent = region.bbox()
    region = region.transformed(kdb.Trans(kdb.Vector(x + swatch + int(1.0 * dbu) - extent.left, y - extent.bottom)))
    top.shapes(text_layer).insert(region)

# RENDERING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)


def show(layer, fill, frame, dither, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


for number, (_, color) in enumerate(LEGEND):
    show(cell_layers[number], color, color, 0)
show(grid_layer, 0xB4B4B4, 0xB4B4B4, 1)
show(macro_layer, 0xF2F2F2, 0x000000, 0, 2)
show(die_layer, 0x000000, 0x000000, 1, 2)
show(text_layer, 0x000000, 0x000000, 0)

view.max_hier()
margin = int(2.0 * dbu)
area = kdb.Box(die.xMin() - margin, die.yMin() - int(22.0 * dbu), die.xMax() + margin, die.yMax() + margin)
area = area.to_dtype(layout.dbu)
width = int(os.environ.get("WIDTH", "900"))
height = round(width * area.height() / area.width())
view.save_image_with_options(os.environ["OUTPUT"], width, height, 0, 2, 0, area, False)
print(f"{len(cells)} cells, {unit.count(UNASSIGNED)} unassigned, {len(macros)} macros: {os.environ['OUTPUT']}")
