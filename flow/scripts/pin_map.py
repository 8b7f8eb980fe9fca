"""Pin map picture"""

import os
import re
import subprocess
import sys
from collections import defaultdict

top_name = "foglia_ccp"
width = 800

# Interfaces by port name, in drawing order, with their colours
interfaces = [
    ("completions", re.compile(r"^cmp_"), 0x4a90e2),
    ("descriptors", re.compile(r"^desc_"), 0x5cb85c),
    ("AXI4-Lite", re.compile(r"^s_axi_"), 0xf0a030),
    ("clocks", re.compile(r"^(clk|axi_clk)$"), 0xe04040),
    ("resets", re.compile(r"^(rst_n|axi_rst_n)$"), 0xd060d0),
    ("test", re.compile(r"^(scan_|test_mode)"), 0x40c8c8),
]
supply_colours = {"VDD": 0x5a3030, "VSS": 0x30305a}

# South pins closer than this share a label, in um
south_label_gap = 6.0


def interface_of(name):
    for label, pattern, _ in interfaces:
        if pattern.match(name):
            return label
    return "other"


def read_lef(path):
    """Outline, signal pins and supply shapes of an abstract"""
    text = open(path).read()
    found = re.search(r"MACRO %s\b(.*?)END %s" % (top_name, top_name), text, re.S)
    if not found:
        sys.exit(f"pin_map: no macro {top_name} in {path}")
    body = found.group(1)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
    outline = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
    pins = []
    supplies = []
    for name, pin in re.findall(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1(?=\s)", body, re.S):
        use = re.search(r"USE (\S+)", pin)
        layer = None
        for line in pin.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                box = tuple(float(value) for value in words[1:5])
                if use and use.group(1) in ("POWER", "GROUND"):
                    supplies.append((name, layer, box))
                else:
                    pins.append((name, layer, box))
    return outline, pins, supplies


def read_macros_def(path, kit):
    """Macro boxes from the COMPONENTS of a placed DEF, sized by the kit's macro LEF"""
    sizes = {}
    macros = []
    scale = 1000.0
    pattern = re.compile(r"^\s*- (\S+) (fakeram\S*) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("END COMPONENTS"):
                break
            found = pattern.match(line)
            if not found:
                continue
            name, master, x, y, orient = found.groups()
            if master not in sizes:
                lef = os.path.join(kit, "lef", master + ".lef")
                size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", open(lef).read())
                sizes[master] = (float(size.group(1)), float(size.group(2)))
            across, up = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                across, up = up, across
            x, y = float(x) / scale, float(y) / scale
            macros.append((name, master, (x, y, x + across, y + up)))
    return macros


def dump_database(path):
    """Print the outline, pins and macros from inside openroad -python"""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    print("outline", die.xMin() / scale, die.yMin() / scale, die.xMax() / scale, die.yMax() / scale)
    for bterm in block.getBTerms():
        kind = "supply" if bterm.getSigType() in ("POWER", "GROUND") else "pin"
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                print(kind, bterm.getName(), box.getTechLayer().getName(),
                      box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            print("macro", inst.getName(), inst.getMaster().getName(),
                  box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)


def read_database(path):
    """Outline, pins and macros of a routed database through OpenROAD's Python"""
    openroad = os.environ.get("OPENROAD", "openroad")
    command = [openroad, "-python", "-no_init", "-no_splash", "-exit", "-threads", "1",
               os.path.abspath(__file__), "--dump", path]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"pin_map: openroad failed on {path}\n{result.stderr[-2000:]}")
    outline = None
    pins, supplies, macros = [], [], []
    for line in result.stdout.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "outline":
            outline = tuple(float(value) for value in words[1:5])
        elif words[0] in ("pin", "supply"):
            entry = (words[1], words[2], tuple(float(value) for value in words[3:7]))
            (pins if words[0] == "pin" else supplies).append(entry)
        elif words[0] == "macro":
            macros.append((words[1], words[2], tuple(float(value) for value in words[3:7])))
    if outline is None:
        sys.exit(f"pin_map: no outline read from {path}")
    return outline, pins, supplies, macros


def edge_of(box, outline):
    x1, y1, x2, y2 = box
    distances = {"west": x1 - outline[0], "east": outline[2] - x2, "south": y1 - outline[1], "north": outline[3] - y2}
    return min(distances, key=distances.get)


def bus_label(names):
    """Shorten bit lists, so that scan_in[0] to scan_in[7] reads scan_in[7:0]"""
    buses = defaultdict(list)
    single = []
    for name in names:
        found = re.match(r"^(.*)\[(\d+)\]$", name)
        if found:
            buses[found.group(1)].append(int(found.group(2)))
        else:
            single.append(name)
    parts = []
    for bus, bits in sorted(buses.items()):
        bits.sort()
        if bits == list(range(bits[0], bits[-1] + 1)) and len(bits) > 2:
            parts.append(f"{bus}[{bits[-1]}:{bits[0]}]")
        else:
            parts.append(f"{bus}[{','.join(str(bit) for bit in bits)}]")
    return sorted(single) + parts


def cluster(entries, apart):
    """Split pins sorted along an edge where they lie more than apart um from each other"""
    groups = [[entries[0]]]
    for entry in entries[1:]:
        if entry[0] - groups[-1][-1][0] > apart:
            groups.append([entry])
        else:
            groups[-1].append(entry)
    return groups


def draw(outline, pins, supplies, macros, source, target):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(top_name)
    colours = {}

    def layer(name, colour):
        if name not in colours:
            number = len(colours) + 1
            colours[name] = (layout.layer(number, 0), number, colour)
        return colours[name][0]

    def write(line, x, y, halign=db.HAlign.HAlignCenter):
        text = db.DText(line, db.DTrans(db.DVector(x, y)))
        text.halign = halign
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layer("labels", 0xffffff)).insert(text)

    # Size the frame for the labels
    # The font is a bitmap of fixed pixels, so text sizes follow from the scale.
    x1, y1, x2, y2 = outline
    side, below, above = 0.3 * (x2 - x1), 0.42 * (y2 - y1), 0.3 * (y2 - y1)
    frame = db.DBox(x1 - side, y1 - below, x2 + side, y2 + above)
    scale = width / frame.width()
    line = 13 / scale
    character = 7 / scale
    reach = 8 / scale
    colour_of = {label: value for label, _, value in interfaces}

    # Draw the supply pins faintly, then the outline and the macros
    for name, _, box in supplies:
        top.shapes(layer(name, supply_colours.get(name, 0x505050))).insert(db.DBox(*box))
    top.shapes(layer("outline", 0xc0c0c0)).insert(db.DPath(
        [db.DPoint(x1, y1), db.DPoint(x2, y1), db.DPoint(x2, y2), db.DPoint(x1, y2), db.DPoint(x1, y1)], 0.5))
    for name, master, box in macros:
        shape = db.DBox(*box)
        top.shapes(layer("macros", 0x909aa4)).insert(shape)
        bank = re.search(r"bank_(\w\d)", name)
        write((bank.group(1) if bank else master).upper(), shape.center().x, shape.center().y)

    # Draw each pin as a tick outward from its edge
    edges = defaultdict(list)
    for name, pin_layer, box in pins:
        group = interface_of(name)
        edge = edge_of(box, outline)
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        half = max(box[2] - box[0], box[3] - box[1], 0.5 / scale) / 2
        tick = {
            "west": db.DBox(x1 - reach, centre_y - half, x1, centre_y + half),
            "east": db.DBox(x2, centre_y - half, x2 + reach, centre_y + half),
            "south": db.DBox(centre_x - half, y1 - reach, centre_x + half, y1),
            "north": db.DBox(centre_x - half, y2, centre_x + half, y2 + reach),
        }[edge]
        top.shapes(layer(group, colour_of.get(group, 0xffffff))).insert(tick)
        along = centre_y if edge in ("west", "east") else centre_x
        edges[edge].append((along, name, group, pin_layer))

    # Label the interfaces of the west, east and north edges
    for edge in ("west", "east", "north"):
        by_interface = defaultdict(list)
        for entry in edges.get(edge, []):
            by_interface[entry[2]].append(entry)
        for group in by_interface.values():
            names = [entry[1] for entry in group]
            layers = ", ".join(sorted({entry[3] for entry in group}))
            lines = [group[0][2], f"{len(group)} pins on {layers}"]
            short = bus_label(names)
            lines += short if len(short) <= 3 else [re.sub(r"_[a-z]+$", "_*", short[0])]
            middle = (min(entry[0] for entry in group) + max(entry[0] for entry in group)) / 2
            for row, text in enumerate(lines):
                if edge == "north":
                    write(text, middle, y2 + reach + (len(lines) - row) * line)
                elif edge == "west":
                    write(text, x1 - reach - character, middle + (len(lines) / 2 - row - 0.5) * line,
                          db.HAlign.HAlignRight)
                else:
                    write(text, x2 + reach + character, middle + (len(lines) / 2 - row - 0.5) * line,
                          db.HAlign.HAlignLeft)

    # Label the south edge's pins by cluster, every other one a row lower
    groups = cluster(sorted(edges.get("south", [])), south_label_gap)
    rows = max(len(bus_label([entry[1] for entry in group])) for group in groups) + 1
    for index, group in enumerate(groups):
        middle = (group[0][0] + group[-1][0]) / 2
        lines = bus_label([entry[1] for entry in group]) + [", ".join(sorted({entry[3] for entry in group}))]
        start = y1 - reach
        base = start - (0.6 + (index % 2) * (rows + 0.4)) * line
        top.shapes(layer("guides", 0x808080)).insert(
            db.DPath([db.DPoint(middle, start), db.DPoint(middle, base + 0.5 * line)], 0.5 / scale))
        for row, text in enumerate(lines):
            write(text, middle, base - row * line)

    # Name the block, the input and the colours
    write(f"{top_name}, {x2 - x1:.3f} x {y2 - y1:.3f} um, read from {source}",
          frame.left + character, frame.top - line, db.HAlign.HAlignLeft)
    x = frame.left + character
    keys = [(label, colour, label) for label, _, colour in interfaces]
    keys += [(name, colour, f"{name} on M9") for name, colour in supply_colours.items()]
    for name, colour, text in keys:
        top.shapes(layer(name, colour)).insert(db.DBox(x, frame.top - 2.6 * line, x + character * 1.5,
                                                       frame.top - 2.0 * line))
        write(text, x + character * 2.2, frame.top - 2.3 * line, db.HAlign.HAlignLeft)
        x += character * (len(text) + 5)

    # Render with one layer a group
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#ffffff")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, (_, number, colour) in colours.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 0
        node.transparent = name in supply_colours
        node.marked = False
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(frame)
    height = int(width * frame.height() / frame.width())
    view.save_image(target, width, height)
    print(f"pin_map: wrote {target}, {width} x {height} pixels")


def main():
    if len(sys.argv) > 2 and sys.argv[1] == "--dump":
        dump_database(sys.argv[2])
        return
    build = os.environ.get("FLOW_BUILD", "build/flow")
    views = os.environ.get("VIEWS_BUILD", "build/views")
    flow_home = os.environ.get("FLOW_HOME")
    target = sys.argv[1] if len(sys.argv) > 1 else "doc/pins.png"
    lef = os.path.join(views, top_name + ".lef")
    odb_path = os.path.join(build, "final", top_name + ".odb")
    def_path = os.path.join(build, "final", top_name + ".def")

    # Read the abstract, or the routed database without one
    if os.path.exists(lef):
        print(f"pin_map: reading {lef}")
        outline, pins, supplies = read_lef(lef)
        source = lef
        macros = []
        if os.path.exists(def_path) and flow_home:
            print(f"pin_map: reading the macros from {def_path}")
            macros = read_macros_def(def_path, os.path.join(flow_home, "platforms", "asap7"))
        else:
            print("pin_map: no final DEF or no FLOW_HOME, so the macros are left out")
    elif os.path.exists(odb_path):
        print(f"pin_map: no abstract, reading {odb_path} through openroad")
        outline, pins, supplies, macros = read_database(odb_path)
        source = odb_path
    else:
        sys.exit(f"pin_map: neither {lef} nor {odb_path} exists")
    print(f"pin_map: {len(pins)} signal pin shapes, {len(supplies)} supply shapes, {len(macros)} macros")
    if not pins:
        sys.exit("pin_map: no signal pins to draw")
    draw(outline, pins, supplies, macros, source, target)


if __name__ == "__main__":
    main()
