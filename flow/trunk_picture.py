# =============================================================================
# trunk_picture.py : core_clk trunk and bank tree over the floorplan
# =============================================================================

# Run as: klayout -zz -r flow/trunk_picture.py -rd def_file=DEF
#   -rd lefs="LEF ..." -rd out_file=PNG -rd width=PIXELS
# or as: $PYTHON_EXE flow/trunk_picture.py def_file=DEF lefs="LEF ..." ...

import re
import sys

import klayout.db as db
import klayout.lay as lay

# Settings from -rd or from name=value arguments
settings = dict(argument.split("=", 1) for argument in sys.argv[1:] if "=" in argument)
for name in ("def_file", "lefs", "out_file", "width"):
    if name in globals():
        settings[name] = globals()[name]
for name in ("def_file", "lefs", "out_file"):
    if name not in settings:
        sys.exit(f"error: {name} is not set")
width = int(settings.get("width", 1200))


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


# =============================================================================
# Cell sizes and the bank clock pin
# =============================================================================

sizes = {}
clock_pins = {}
for path in settings["lefs"].split():
    macro = None
    in_clock_pin = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:2] == ["PIN", "core_clk"]:
                in_clock_pin = True
            elif words[:2] == ["END", "core_clk"]:
                in_clock_pin = False
            elif in_clock_pin and words[0] == "RECT" and macro not in clock_pins:
                left, bottom, right, top = (float(value) for value in words[1:5])
                clock_pins[macro] = ((left + right) / 2, (bottom + top) / 2)

# =============================================================================
# DEF: outline, clock cells, banks, port and nets
# =============================================================================

structure = re.compile(
    r"trunk_\d+_buffer|root_buffer|bank_(west|east)_half_buffer|bank_column\d+_buffer"
    r"|u_bank\d+_clock_driver|west_branch_\w+_buffer|east_branch_\w+_buffer"
    r"|east_tap_buffer|\w*_branch_delay\w*_buffer"
)
bank_name = re.compile(r"u_bank\d+")

# Point inside a placed macro, for the orientations that the floorplan uses
def place_point(component, x, y):
    origin_x, origin_y, orient, macro = component
    macro_width, macro_height = sizes[macro]
    if orient == "N":
        return origin_x + x, origin_y + y
    if orient == "FS":
        return origin_x + x, origin_y + macro_height - y
    if orient == "S":
        return origin_x + macro_width - x, origin_y + macro_height - y
    if orient == "FN":
        return origin_x + macro_width - x, origin_y + y
    fail(f"orientation {orient} is not drawn")


units = None
die = None
components = {}
port = None
connections = {}
section = None
statement = ""
open_statement = False
complete = False

with open(settings["def_file"]) as def_text:
    for line in def_text:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
            die = db.DBox(*numbers[:4])
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
        elif words[0] == "END" and words[1:2] == [section]:
            section = None
        elif words[:2] == ["END", "DESIGN"]:
            complete = True

        # Clock cells and banks
        elif section == "COMPONENTS" and words[0] == "-":
            name = words[1]
            if structure.fullmatch(name) or bank_name.fullmatch(name):
                placed = words.index("(")
                x, y = (float(word) / units for word in words[placed + 1:placed + 3])
                components[name] = (x, y, words[placed + 4], words[2])

        # Top core_clk port, one statement over several lines
        elif section == "PINS":
            if words[0] == "-":
                statement = line if words[1] == "core_clk" else ""
            elif statement:
                statement += line
            if statement and ";" in line:
                placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statement)
                if not placed:
                    fail("core_clk port has no placement")
                port = (float(placed.group(1)) / units, float(placed.group(2)) / units)
                statement = ""

        # Net connections, ending at the first property or the semicolon
        elif section == "NETS":
            if words[0] == "-":
                net = words[1]
                statement = line.split("+")[0].split(";")[0]
                open_statement = "+" not in line and ";" not in line
            elif open_statement:
                statement += line.split("+")[0].split(";")[0]
                open_statement = "+" not in line and ";" not in line
            else:
                continue
            if not open_statement:
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
                if any(structure.fullmatch(cell) or cell == "PIN" and pin == "core_clk" for cell, pin in pins):
                    connections[net] = pins

if not complete:
    fail(f"{settings['def_file']} ends before END DESIGN")
if die is None:
    fail("no DIEAREA")
if port is None:
    fail("no core_clk port in PINS")
banks = sorted((name for name in components if bank_name.fullmatch(name)), key=lambda name: int(name[6:]))
if len(banks) != 8:
    fail(f"{len(banks)} banks placed, 8 expected")
for name in ("trunk_0_buffer", "root_buffer"):
    if name not in components:
        fail(f"{name} is not placed")
for name, component in components.items():
    if component[3] not in sizes:
        fail(f"no LEF size for {component[3]} ({name})")
for name in banks:
    if components[name][3] not in clock_pins:
        fail(f"no core_clk pin in the LEF of {components[name][3]}")

# =============================================================================
# Locations and groups
# =============================================================================

def location(cell, pin):
    if cell == "PIN":
        return port
    component = components[cell]
    if bank_name.fullmatch(cell):
        return place_point(component, *clock_pins[component[3]])
    macro_width, macro_height = sizes[component[3]]
    return place_point(component, macro_width / 2, macro_height / 2)


def group(cell):
    if cell == "PIN" or cell.startswith(("trunk", "root")):
        return "trunk"
    if cell.startswith(("bank", "u_bank")):
        return "bank"
    if cell.startswith("west"):
        return "west"
    return "east"


# Drawn connections: driver to every load that is a clock cell, bank pin or port
wires = []
for net, pins in sorted(connections.items()):
    drawn = [(cell, pin) for cell, pin in pins
             if structure.fullmatch(cell) or cell == "PIN" and pin == "core_clk"
             or bank_name.fullmatch(cell) and pin == "core_clk"]
    drivers = [(cell, pin) for cell, pin in drawn if cell == "PIN" or pin == "Y"]
    if len(drivers) > 1:
        fail(f"net {net} has {len(drivers)} drivers among the clock cells")

    # A clock cell fed from outside the structure breaks the drawn chain
    if not drivers:
        print(f"note: net {net} reaches {', '.join(cell for cell, pin in drawn)} from another cell, not drawn")
        continue
    for load in drawn:
        if load != drivers[0]:
            wires.append((group(load[0]), location(*drivers[0]), location(*load)))
if not wires:
    fail("no connections between the clock cells")

# =============================================================================
# Layout of the picture
# =============================================================================

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("soria_fh_clock_trunk")

# Layers in drawing order, the last on top
colours = {
    "die":   0x303030,
    "bank":  0xa0a0a0,
    "text":  0x404040,
    "west":  0x2ca02c,
    "east":  0xe07b00,
    "tree":  0x1f5fbf,
    "trunk": 0xd62728,
    "root":  0xd62728,
    "pin":   0x000000,
}
layers = {name: layout.layer(number, 0) for number, name in enumerate(colours, start=1)}
wire_layer = {"trunk": "trunk", "bank": "tree", "west": "west", "east": "east"}

# Die and banks
wire_width = 1.4
marker = 3.2
top.shapes(layers["die"]).insert(db.DPath([die.p1, db.DPoint(die.left, die.top), die.p2,
                                           db.DPoint(die.right, die.bottom), die.p1], 0.8))
for name in banks:
    x, y, orient, macro = components[name]
    outline = db.DBox(x, y, x + sizes[macro][0], y + sizes[macro][1])
    top.shapes(layers["bank"]).insert(outline)
    label = db.DText(name, db.DTrans(outline.center()), 8, 0)
    label.halign = db.HAlign.HAlignCenter
    label.valign = db.VAlign.VAlignCenter
    top.shapes(layers["text"]).insert(label)

# Wires
# Trunk, bank tree and register branches share the spine's axis, so the
# horizontal run of each group is drawn a few microns off the true track to
# keep the three apart.
offsets = {"trunk": 0.0, "bank": 3.0, "west": -3.0, "east": -3.0}
for kind, (start_x, start_y), (end_x, end_y) in wires:
    if abs(start_x - end_x) < 0.01 or abs(start_y - end_y) < 0.01 and offsets[kind] == 0:
        points = [(start_x, start_y), (end_x, end_y)]
    else:
        lane = start_y + offsets[kind]
        points = [(start_x, start_y), (start_x, lane), (end_x, lane), (end_x, end_y)]
    path = db.DPath([db.DPoint(*point) for point in points], wire_width)
    top.shapes(layers[wire_layer[kind]]).insert(path)

# Buffers, bank clock pins and the port
# The root is drawn as an open frame because the branch buffers sit inside it.
for cell, pin in {pin for pins in connections.values() for pin in pins}:
    if structure.fullmatch(cell):
        size = marker
        layer = layers[wire_layer[group(cell)]]
    elif cell == "PIN" and pin == "core_clk" or bank_name.fullmatch(cell) and pin == "core_clk":
        size = marker
        layer = layers["pin"]
    else:
        continue
    center = db.DPoint(*location(cell, pin))
    top.shapes(layer).insert(db.DBox(center, center).enlarged(size / 2, size / 2))
    if cell == "root_buffer":
        top.shapes(layers["root"]).insert(db.DBox(center, center).enlarged(marker * 1.5, marker * 1.5))

# Title and legend
# The viewer's default font has a fixed pixel size (about 7.5 pixels a
# character) whatever the text size, so the legend is spaced in pixels.
region = db.DBox(die.left - 10, die.bottom - 30, die.right + 10, die.top + 30)
height = round(width * region.height() / region.width())
character = 7.5 * region.width() / width
title = f"soria_fh core_clk: trunk, bank tree and register branches ({settings['def_file'].split('/')[-1]})"
top.shapes(layers["text"]).insert(db.DText(title, db.DTrans(db.DVector(die.left, die.top + 12)), 10, 0))
legend = [("trunk", "trunk, port to root"), ("tree", "bank tree to bank pins"),
          ("west", "west register branch"), ("east", "east branch and tap"),
          ("pin", "clock pins")]
legend_x = die.left
legend_y = die.bottom - 16
for name, label in legend:
    if name == "pin":
        sample = db.DBox(legend_x + 8, legend_y - marker / 2, legend_x + 8 + marker, legend_y + marker / 2)
    else:
        sample = db.DPath([db.DPoint(legend_x, legend_y), db.DPoint(legend_x + 18, legend_y)], wire_width * 2)
    top.shapes(layers[name]).insert(sample)
    top.shapes(layers["text"]).insert(db.DText(label, db.DTrans(db.DVector(legend_x + 22, legend_y - 3)), 8, 0))
    legend_x += 22 + character * len(label) + 14

# =============================================================================
# Rendering
# =============================================================================

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#404040")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.max_hier()

# Layer styles: filled shapes, light banks and an open root frame
# The text layer's frame is white because the viewer marks every text origin
# with a dot in that colour. The letters take the text colour set above.
view.clear_layers()
for number, (name, colour) in enumerate(colours.items(), start=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = 0xececec if name == "bank" else colour
    properties.frame_color = 0xffffff if name == "text" else colour
    properties.dither_pattern = 1 if name == "root" else 0
    properties.width = 2 if name == "root" else 1
    view.insert_layer(view.end_layers(), properties)

view.save_image_with_options(settings["out_file"], width, height, 0, 2, 0, region, False)
print(f"wrote {settings['out_file']}: {len(wires)} connections, {len(banks)} banks, {width} x {height} px")
