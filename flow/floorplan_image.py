#!/usr/bin/env python3
# Generates doc/floorplan.png, the README's floorplan picture, from the top's
# final DEF, the LEFs it needs and the partition's own DEF (make image-floorplan)

import argparse
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# Port groups and their colours
# Supply ports are left out. A signal port that fits no group stops the run,
# so that a new port can't go missing from the picture.
PORT_GROUPS = [
    (("smp_",), 0x2e7d32),
    (("mrk_", "cmd_"), 0xc62828),
    (("crx_",), 0x6a1b9a),
    (("ahb_", "hclk"), 0x1565c0),
    (("dsp_", "scan_", "test_"), 0xef6c00),
]

# DEF orientation: KLayout transformation and OpenROAD name
ORIENTS = {
    "N": (db.DTrans.R0, "R0"), "S": (db.DTrans.R180, "R180"),
    "W": (db.DTrans.R90, "R90"), "E": (db.DTrans.R270, "R270"),
    "FN": (db.DTrans.M90, "MY"), "FS": (db.DTrans.M0, "MX"),
    "FW": (db.DTrans.M45, "MXR90"), "FE": (db.DTrans.M135, "MYR90"),
}

SIDES = ("west", "east", "south", "north")


def fail(message):
    sys.exit(f"floorplan_image: {message}")


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": None, "pins": {}, "directions": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "DIRECTION":
                    macro["directions"][pin] = words[1]
                elif pin and words[0] == "RECT" and pin not in macro["pins"]:
                    macro["pins"][pin] = db.DBox(*[float(word) for word in words[-4:]])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def read_def(path):
    """Die, components, ports and net connections of a DEF, in microns."""
    design = {"components": {}, "ports": {}, "nets": {}}
    section = None
    statement = []
    net = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = db.DBox(*numbers[:4])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    statement = []
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue

            # Net connections only: the routes after them are skipped
            if section == "NETS":
                if words[0] == "-":
                    net = {"connections": [], "rule": None}
                    design["nets"][words[1]] = net
                    words = words[2:]
                if net is not None:
                    reading = not net.get("done")
                    index = 0
                    while index < len(words):
                        word = words[index]
                        if word == "(" and reading:
                            net["connections"].append((words[index + 1], words[index + 2]))
                            index += 4
                            continue
                        if word == "+":
                            net["done"] = True
                            reading = False
                            if index + 2 < len(words) and words[index + 1] == "NONDEFAULTRULE":
                                net["rule"] = words[index + 2]
                        index += 1
                    if words and words[-1] == ";":
                        net = None
                continue

            statement += words
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                name, master = statement[1], statement[2]
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER"):
                        x, y = float(statement[index + 2]) / units, float(statement[index + 3]) / units
                        design["components"][name] = (master, x, y, statement[index + 5])
                        break
            else:
                name = statement[1]
                use = statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL"
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER"):
                        x, y = float(statement[index + 2]) / units, float(statement[index + 3]) / units
                        design["ports"][name] = (use, x, y)
                        break
            statement = []
    for key in ("name", "die"):
        if key not in design:
            fail(f"{path} has no {key.upper()}")
    return design


def placement(macros, master, x, y, orient):
    """Transformation from a macro's own frame to the DEF's, and its box."""
    if master not in macros or macros[master]["size"] is None:
        fail(f"no LEF SIZE for {master}")
    width, height = macros[master]["size"]
    rotation = db.DTrans(ORIENTS[orient][0])
    box = rotation * db.DBox(0, 0, width, height)
    trans = db.DTrans(db.DVector(x - box.left, y - box.bottom)) * rotation
    return trans, trans * db.DBox(0, 0, width, height)


def nearest_side(box, point):
    distances = (point.x - box.left, box.right - point.x, point.y - box.bottom, box.top - point.y)
    return SIDES[distances.index(min(distances))]


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of the top from its DEF")
    parser.add_argument("--def", dest="top_def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--height", type=int, default=860, help="picture height in pixels")
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    top = read_def(args.top_def)
    partition = read_def(args.partition_def)
    die = top["die"]
    components = top["components"]

    # Partitions, and their control face from the partition's own clk pin
    partition_master = partition["name"]
    partitions = sorted((name for name, item in components.items() if item[0] == partition_master),
                        key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    if not partitions:
        fail(f"no instance of {partition_master} in {args.top_def}")
    own_box = db.DBox(0, 0, *macros[partition_master]["size"])
    own_pins = macros[partition_master]["pins"]
    if "clk" not in own_pins:
        fail(f"{partition_master} has no clk pin in its LEF")
    control_side = nearest_side(own_box, own_pins["clk"].center())
    control_prefixes = sorted({re.match(r"[a-z]+_?", pin).group(0) for pin, box in own_pins.items()
                               if pin[0].islower() and nearest_side(own_box, box.center()) == control_side},
                              key=lambda prefix: (prefix != "clk", prefix))

    # SRAMs: block macros of the top beside the partitions, and of the partition
    top_srams = [name for name, item in components.items()
                 if macros.get(item[0], {}).get("class") == "BLOCK" and item[0] != partition_master]
    partition_srams = [name for name, item in partition["components"].items()
                       if macros.get(item[0], {}).get("class") == "BLOCK"]
    if not top_srams or not partition_srams:
        fail("an SRAM of the top or of the partition is missing (are their LEFs given?)")

    # Trunk: its buffers and gates by the names the trunk script gives them,
    # its root mux as the driver of the trunk's first net
    gates = {match.group(1): name for name in components
             if (match := re.match(r"u_clock_trunk\.u_gate_(\w+)\.", name)) and components[name][0].startswith("ICG")}
    buffers = [name for name in components if name.startswith("clock_trunk_")]
    if len(gates) != 9 or not buffers:
        fail(f"found {len(gates)} regional gates and {len(buffers)} trunk buffers")
    trunk_cells = set(buffers) | set(gates.values())
    trunk_nets = [net for net in top["nets"].values() if net["rule"] == "clock_trunk"]
    drives = []
    muxes = set()
    for net in trunk_nets:
        pins = [(inst, pin) for inst, pin in net["connections"] if inst != "PIN"]
        drivers = [(inst, pin) for inst, pin in pins
                   if macros.get(components[inst][0], {}).get("directions", {}).get(pin) == "OUTPUT"]
        if len(drivers) != 1:
            fail(f"a trunk net has {len(drivers)} drivers")
        driver = drivers[0][0]
        if driver not in trunk_cells:
            muxes.add(driver)
        for inst, pin in pins:
            if inst != driver:
                drives.append((driver, inst))
    if len(muxes) != 1:
        fail(f"the trunk has {len(muxes)} root drivers")

    # Ports by group and side
    port_marks = {}
    for name, (use, x, y) in top["ports"].items():
        if use in ("POWER", "GROUND"):
            continue
        group = next((index for index, (prefixes, colour) in enumerate(PORT_GROUPS) if name.startswith(prefixes)), None)
        if group is None:
            fail(f"port {name} fits no port group")
        side = nearest_side(die, db.DPoint(x, y))
        port_marks.setdefault((side, group), []).append(db.DPoint(x, y))

    # Scale
    # Sizes on the die are in microns and scale with it, and text and the
    # bands above and below the die are in pixels, since the font is a
    # bitmap of fixed size.
    lane_depth = 0.012 * die.height()
    lane_gap = 0.004 * die.height()
    lanes = {side: len({group for lane_side, group in port_marks if lane_side == side}) for side in SIDES}
    reach = {side: lanes[side] * (lane_depth + lane_gap) for side in SIDES}
    title_band = 44
    label_band = 30
    scale = (args.height - title_band - label_band) / (die.height() + reach["north"] + reach["south"] + 2 * lane_gap)
    pixel = 1 / scale
    char_width = 9.4 * pixel
    line_height = 13 * pixel

    # Drawing, in microns
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("floorplan")
    styles = []

    def style(fill, frame=None, width=1, solid=True):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, fill, frame if frame is not None else fill, width, solid))
        return cell.shapes(index)

    # Text layers draw no frame, which would mark each text's origin with a dot.
    def text_style(colour):
        return style(colour, width=0)

    def text(shapes, string, x, y, anchor="left"):
        label = db.DText(string, db.DTrans(db.DVector(x, y - 0.5 * line_height)))
        label.halign = {"left": db.DText.HAlignLeft, "centre": db.DText.HAlignCenter}[anchor]
        label.valign = db.DText.VAlignBottom
        shapes.insert(label)
        return len(string) * char_width

    def marker(shapes, centre, corners, radius=4 * pixel):
        shapes.insert(db.DPolygon([db.DPoint(centre.x + radius * dx, centre.y + radius * dy) for dx, dy in corners]))

    square = [(-0.9, -0.9), (0.9, -0.9), (0.9, 0.9), (-0.9, 0.9)]
    diamond = [(0, -1.3), (1.3, 0), (0, 1.3), (-1.3, 0)]
    triangle = [(-1.2, -1), (1.2, -1), (0, 1.2)]

    # Strips and spine, between the die edge and the partition columns
    boxes = {name: placement(macros, *components[name]) for name in partitions}
    lefts = sorted({round(box.left, 3) for trans, box in boxes.values()})
    if len(lefts) != 2:
        fail(f"expected two partition columns, found {len(lefts)}")
    west_column = [box for trans, box in boxes.values() if round(box.left, 3) == lefts[0]]
    east_column = [box for trans, box in boxes.values() if round(box.left, 3) == lefts[1]]
    low = min(box.bottom for trans, box in boxes.values())
    high = max(box.top for trans, box in boxes.values())
    west_strip = db.DBox(die.left, low, min(box.left for box in west_column), high)
    east_strip = db.DBox(max(box.right for box in east_column), low, die.right, high)
    spine = db.DBox(max(box.right for box in west_column), low, min(box.left for box in east_column), high)
    strip_fill = style(0xe4e4e4)
    spine_fill = style(0xfff0c8)
    area_text = text_style(0x606060)
    strip_fill.insert(west_strip)
    strip_fill.insert(east_strip)
    spine_fill.insert(spine)
    below = die.bottom - reach["south"] - lane_gap - 0.9 * line_height
    for box, name in ((west_strip, "west strip"), (spine, "spine"), (east_strip, "east strip")):
        text(area_text, name, box.center().x, below, "centre")

    die_frame = style(0xffffff, 0x303030, width=2, solid=False)
    die_frame.insert(die)

    # Partitions: outline, control face, own lower left corner, SRAM, name
    # and orientation
    outline = style(0xe6edf8, 0x1f3b73, width=2)
    control = style(0xd84315)
    corner = style(0x1f3b73)
    partition_sram = style(0xa58bd8, 0x5b3a99)
    top_sram = style(0x26a69a, 0x00695c)
    name_text = text_style(0x10244a)
    sram_text = text_style(0x2b1160)
    face_depth = 5 * pixel
    faces = {
        "west": db.DBox(0, 0, face_depth, own_box.height()),
        "east": db.DBox(own_box.width() - face_depth, 0, own_box.width(), own_box.height()),
        "south": db.DBox(0, 0, own_box.width(), face_depth),
        "north": db.DBox(0, own_box.height() - face_depth, own_box.width(), own_box.height()),
    }
    corner_size = 14 * pixel
    for name in partitions:
        trans, box = boxes[name]
        outline.insert(box)
        control.insert(trans * faces[control_side])
        corner.insert(trans * db.DPolygon([db.DPoint(0, 0), db.DPoint(corner_size, 0), db.DPoint(0, corner_size)]))
        for sram_name in partition_srams:
            placed = trans * placement(macros, *partition["components"][sram_name])[1]
            partition_sram.insert(placed)
            text(sram_text, "SRAM", placed.center().x, placed.center().y, "centre")
        centre = box.center()
        text(name_text, name, centre.x, centre.y + 0.7 * line_height, "centre")
        text(name_text, ORIENTS[components[name][3]][1], centre.x, centre.y - 0.7 * line_height, "centre")
    for name in top_srams:
        top_sram.insert(placement(macros, *components[name])[1])

    # Trunk: a straight line from each driver to its loads, then the cells
    centres = {name: placement(macros, *components[name])[1].center() for name in trunk_cells | muxes}
    for name in partitions:
        centres[name] = boxes[name][0] * own_pins["clk"].center()
    links = style(0x8b0000)
    for driver, load in drives:
        links.insert(db.DPath([centres[driver], centres[load]], 1.5 * pixel))
    trunk_mark = style(0x8b0000, 0x3d0000)
    gate_mark = style(0xffa000, 0x6d3c00)
    mux_mark = style(0x8b0000, 0x3d0000)
    for name in buffers:
        marker(trunk_mark, centres[name], diamond)
    for name in gates.values():
        marker(gate_mark, centres[name], square)
    for name in muxes:
        marker(mux_mark, centres[name], triangle)

    # Ports, one lane a group on each side, outside the die edge
    lane_shapes = {index: style(colour) for index, (prefixes, colour) in enumerate(PORT_GROUPS)}
    tick = max(0.6 * pixel, 0.05)
    for side in SIDES:
        groups = sorted(group for lane_side, group in port_marks if lane_side == side)
        for lane, group in enumerate(groups):
            near = lane_gap + lane * (lane_depth + lane_gap)
            far = near + lane_depth
            for point in port_marks[(side, group)]:
                if side == "west":
                    box = db.DBox(die.left - far, point.y - tick, die.left - near, point.y + tick)
                elif side == "east":
                    box = db.DBox(die.right + near, point.y - tick, die.right + far, point.y + tick)
                elif side == "south":
                    box = db.DBox(point.x - tick, die.bottom - far, point.x + tick, die.bottom - near)
                else:
                    box = db.DBox(point.x - tick, die.top + near, point.x + tick, die.top + far)
                lane_shapes[group].insert(box)

    # Title and legend
    title_text = text_style(0x000000)
    legend_text = text_style(0x202020)
    left = min(die.left - reach["west"] - lane_gap, west_strip.center().x - 6 * char_width) - 6 * pixel
    top_edge = die.top + reach["north"] + lane_gap + title_band * pixel
    text(title_text, f"{top['name']}: die {die.width():.2f} x {die.height():.2f} um, "
         f"{len(partitions)} partitions {partition_master}", left + 4 * pixel, top_edge - 0.5 * title_band * pixel)
    legend_left = die.right + reach["east"] + 24 * pixel
    row = die.top - 0.5 * line_height
    swatch = 9 * pixel
    legend_width = 0.0

    def entry(shapes, shape, label):
        nonlocal row, legend_width
        centre = db.DPoint(legend_left + swatch, row)
        if shape == "box":
            shapes.insert(db.DBox(centre.x - swatch, row - 0.6 * swatch, centre.x + swatch, row + 0.6 * swatch))
        elif shape == "bar":
            shapes.insert(db.DBox(centre.x - swatch, row - 0.3 * swatch, centre.x + swatch, row + 0.3 * swatch))
        elif shape == "line":
            shapes.insert(db.DPath([centre - db.DVector(swatch, 0), centre + db.DVector(swatch, 0)], 1.5 * pixel))
        else:
            marker(shapes, centre, shape)
        legend_width = max(legend_width, 3 * swatch + text(legend_text, label, legend_left + 3 * swatch, row))
        row -= 1.6 * line_height

    def heading(label):
        nonlocal row
        row -= 0.6 * line_height
        text(title_text, label, legend_left, row)
        row -= 1.8 * line_height

    def sram_masters(names, table):
        return ", ".join(sorted({table[name][0] for name in names}))

    heading("Floorplan")
    entry(outline, "box", "partition: instance, orientation")
    entry(control, "bar", f"control face: {', '.join(control_prefixes[:4])} ...")
    entry(corner, triangle, "partition's own lower left corner")
    entry(partition_sram, "box", f"{sram_masters(partition_srams, partition['components'])}, partition SRAM")
    entry(top_sram, "box", f"{sram_masters(top_srams, components)}, top SRAM")
    entry(spine_fill, "box", f"spine, {spine.width():.2f} um")
    entry(strip_fill, "box", f"strips, {west_strip.width():.2f} and {east_strip.width():.2f} um")
    heading("Clock trunk")
    entry(mux_mark, triangle, "root mux, with the root buffer beside it")
    entry(trunk_mark, diamond, f"trunk buffer ({len(buffers)})")
    entry(gate_mark, square, f"regional clock gate ({len(gates)})")
    entry(links, "line", "trunk net, driver to loads")
    heading("Ports")
    for index, (prefixes, colour) in enumerate(PORT_GROUPS):
        counts = {side: len(port_marks[(side, index)]) for side in SIDES if (side, index) in port_marks}
        where = ", ".join(f"{count:,} {side}" for side, count in counts.items())
        entry(lane_shapes[index], "bar", f"{', '.join(prefixes)}: {where or 'none'}")

    # Picture
    right = max(legend_left + legend_width, die.right + reach["east"]) + 12 * pixel
    frame = db.DBox(left, top_edge - args.height * pixel, right, top_edge)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-font-size", "1")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, fill, frame_colour, width, solid in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame_colour
        properties.width = width
        properties.dither_pattern = 0 if solid else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    width = round(frame.width() * scale)
    view.save_image_with_options(args.out, width, args.height, 0, 3, 0, frame, False)
    stamp(args.out, f"Generated by flow/floorplan_image.py from {args.top_def}")
    print(f"floorplan_image: {args.out}, {width} x {args.height} px, {len(partitions)} partitions, "
          f"{len(buffers)} trunk buffers, {len(gates)} gates, {sum(map(len, port_marks.values()))} ports")


def stamp(path, note):
    """Adds a text chunk that names the generator to a PNG."""
    with open(path, "rb") as png:
        data = png.read()
    body = b"Comment\0" + note.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 8 + 13 + 4
    with open(path, "wb") as png:
        png.write(data[:header_end] + chunk + data[header_end:])


if __name__ == "__main__":
    main()
