"""Floorplan picture of a placed or routed level: blocks, SRAMs and standard cells by unit."""
import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units per level
#
# A name with a hierarchy separator belongs to its first component, with bit
# indices dropped (g_lane[3].u_spine/... is g_lane). LEVELS folds such units
# into the groups drawn for a level, and names the group for plain names.
LEVELS = {
    "kps_top": {
        "groups": {"g_lane": "spine", "u_collector": "east column"},
        "rest": "west column",
        "plain": "west column",
    },
    "kps_lane": {
        "groups": {"g_bank": "bank ports"},
        "rest": None,
        "plain": "lane control",
    },
}

CLOCK_PREFIXES = ("clkbuf", "clock_", "delaybuf", "lane_clock", "port_clock", "bank_clock")
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")

# Cells added by synthesis, repair and scan insertion carry no unit in their
# name. They take the unit of most of their neighbours, or the clock tree when
# they sit on a clock net.
INSERTED = re.compile(
    r"(_\d+_|(hold|place|wire|rebuffer|split|load_slew|input|output|clkload|scan_out_buffer_)\d*"
    r"|scan_enable_input\d*)$")
FANOUT_LIMIT = 100

CLOCK = "clock tree"
SRAM = "SRAM"
PALETTE = ["#1f77b4", "#2ca02c", "#9467bd", "#e377c2", "#17becf", "#8c564b", "#bcbd22", "#7f7f7f"]
FIXED_COLOURS = {
    "spine": "#ff7f0e",
    "west column": "#1f77b4",
    "east column": "#2ca02c",
    CLOCK: "#d62728",
}

# DEF orientation as (quarter turns, mirrored about x first)
ORIENTATIONS = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True),
}


def read_lef(paths):
    masters = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "block": False}
                elif name and words[0] == "CLASS":
                    masters[name]["block"] = words[1] == "BLOCK"
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


COMPONENT = re.compile(
    r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")


def read_def(path, with_nets):
    design = None
    scale = 1000.0
    die = None
    components = []
    nets = []
    section = None
    statement = ""
    net = None
    with open(path) as source:
        for line in source:
            text = line.strip()
            if section is None:
                if text.startswith("DESIGN "):
                    design = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [float(v) / scale for v in re.findall(r"-?\d+", text)]
                    die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif text.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif text.startswith("NETS ") and with_nets:
                    section = "NETS"
                continue
            if text.startswith("END " + section):
                section = None
                continue

            if section == "COMPONENTS":
                statement += " " + text
                if not text.endswith(";"):
                    continue
                match = COMPONENT.search(statement)
                statement = ""
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, float(x) / scale, float(y) / scale, orient))
                continue

            # Net header: connections up to the first "+" or ";"
            if text.startswith("- "):
                net = {"cells": [], "clock": False}
                nets.append(net)
                text = text[2:].split(None, 1)[1] if " " in text[2:] else ""
            if net is None:
                continue
            end = min([i for i in (text.find("+"), text.find(";")) if i >= 0], default=-1)
            head = text if end < 0 else text[:end]
            net["cells"] += [cell for cell in CONNECTION.findall(head) if cell not in ("PIN", "*")]
            if end >= 0:
                net["clock"] = "USE CLOCK" in text
                net = None
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return design, die, components, nets


def placement(master, x, y, orient, masters):
    size = masters.get(master, {}).get("size")
    if size is None:
        sys.exit(f"no LEF SIZE for master {master}")
    turns, mirror = ORIENTATIONS[orient]
    rotation = db.DTrans(turns, mirror, 0, 0)
    box = rotation * db.DBox(0, 0, size[0], size[1])
    return db.DTrans(x - box.left, y - box.bottom) * rotation, db.DBox(0, 0, size[0], size[1])


def classify(name, master, level):
    if master.startswith(PHYSICAL_PREFIXES):
        return None
    plain = name.replace("\\", "")
    if plain.startswith(CLOCK_PREFIXES):
        return CLOCK
    if INSERTED.match(plain):
        return ""
    parts = re.split(r"[./]", plain, maxsplit=1)
    if len(parts) == 1:
        return level["plain"]
    unit = re.sub(r"\[\d+\]", "", parts[0])
    return level["groups"].get(unit, level["rest"] or unit)


def resolve(units, nets, fallback):
    """Give inserted cells the unit most of their neighbours have."""
    cell_nets = collections.defaultdict(list)
    for net in nets:
        cells = [cell for cell in net["cells"] if cell in units]
        if net["clock"]:
            for cell in cells:
                if units[cell] == "":
                    units[cell] = CLOCK
            continue
        if len(cells) > FANOUT_LIMIT:
            continue
        for cell in cells:
            if units[cell] == "":
                cell_nets[cell].append(cells)

    open_cells = [cell for cell in cell_nets if units[cell] == ""]
    while open_cells:
        found = {}
        for cell in open_cells:
            votes = collections.Counter(
                units[other] for cells in cell_nets[cell] for other in cells
                if other != cell and units[other] not in ("", CLOCK))
            if votes:
                found[cell] = votes.most_common(1)[0][0]
        if not found:
            break
        units.update(found)
        open_cells = [cell for cell in open_cells if cell not in found]

    unresolved = [cell for cell, unit in units.items() if unit == ""]
    for cell in unresolved:
        units[cell] = fallback
    return len(unresolved)


def draw(layout, layers, styles, picture, width, target):
    view = lay.LayoutView()
    for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                        ("cell-box-visible", "false"), ("text-visible", "true"),
                        ("text-color", "#000000"), ("text-point-mode", "false"), ("text-font", "0")):
        view.set_config(name, value)
    view.show_layout(layout, False)
    view.clear_layers()

    # Later layers are drawn over earlier ones
    for label, (fill, frame, hollow, line) in styles.items():
        info = layout.get_info(layers[label])
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.name = label
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = 1 if hollow else 0
        node.width = line
        view.insert_layer(view.end_layers(), node)

    view.max_hier()
    height = int(round(width * target.height() / target.width()))
    view.save_image_with_options(picture, width, height, 0, 1, 0, target, False)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("definition", help="placed or routed DEF of the level")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a block abstract")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="DEF of a block master, to draw the SRAMs inside its instances")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--title", help="title line, by default the design and DEF")
    options = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    masters = read_lef(sorted(glob.glob(os.path.join(platform, "*.lef"))) + options.lef)
    block_defs = dict(item.split("=", 1) for item in options.block)

    design, die, components, nets = read_def(options.definition, True)
    if not components:
        sys.exit(f"{options.definition}: no placed components")
    level = LEVELS.get(design, {"groups": {}, "rest": None, "plain": "other"})

    # Cells by unit
    units = {}
    blocks = []
    for name, master, x, y, orient in components:
        if masters.get(master, {}).get("block"):
            blocks.append((name, master, x, y, orient))
            continue
        unit = classify(name, master, level)
        if unit is not None:
            units[name] = unit
    inserted = sum(1 for unit in units.values() if unit == "")
    unresolved = resolve(units, nets, level["plain"])
    counts = collections.Counter(units.values())

    # Styles as fill, frame, hollow, frame width
    styles = {}
    for master in sorted({block[1] for block in blocks} & set(block_defs)):
        styles[master] = ("#f4f4f4", "#303030", False, 2)
    styles[SRAM] = ("#b8c2cc", "#5a6570", False, 1)
    palette = iter(PALETTE)
    for label, _ in counts.most_common():
        colour = FIXED_COLOURS.get(label) or next(palette)
        styles[label] = (colour, colour, False, 0)
    styles["die"] = ("#000000", "#000000", True, 2)
    styles["text"] = ("#ffffff", "#ffffff", True, 0)

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(design)
    layers = {label: layout.layer(number + 1, 0, label) for number, label in enumerate(styles)}

    # Blocks and SRAMs
    inner_blocks = {}
    for name, master, x, y, orient in blocks:
        transform, box = placement(master, x, y, orient, masters)
        if master not in block_defs:
            cell.shapes(layers[SRAM]).insert(transform * box)
            continue
        if master not in inner_blocks:
            inner = read_def(block_defs[master], False)[2]
            inner_blocks[master] = [placement(*component[1:], masters) for component in inner
                                    if masters.get(component[1], {}).get("block")]
        cell.shapes(layers[master]).insert(transform * box)
        for inner_transform, inner_box in inner_blocks[master]:
            cell.shapes(layers[SRAM]).insert(transform * inner_transform * inner_box)

    # Standard cells
    for name, master, x, y, orient in components:
        if name in units:
            transform, box = placement(master, x, y, orient, masters)
            cell.shapes(layers[units[name]]).insert(transform * box)

    die_box = db.DBox(*die)
    cell.shapes(layers["die"]).insert(die_box)

    # Legend and title
    pixel = die_box.width() * 1.02 / options.width
    key = 12 * pixel
    column_width = die_box.width() / 4.0
    legend = [label for label in styles if label not in ("die", "text") and cell.shapes(layers[label]).size()]
    for index, label in enumerate(legend):
        left = die_box.left + (index % 4) * column_width
        bottom = die_box.bottom - (2.5 + 2.0 * (index // 4)) * key
        cell.shapes(layers[label]).insert(db.DBox(left, bottom, left + key, bottom + key))
        text = db.DText(label, db.DTrans(left + 1.6 * key, bottom + 0.5 * key))
        text.valign = db.VAlign.VAlignCenter
        cell.shapes(layers["text"]).insert(text)
    legend_bottom = die_box.bottom - (3.5 + 2.0 * ((len(legend) - 1) // 4)) * key
    title = options.title or f"{design}  {options.definition}  {len(units)} cells, without fill, decap and taps"
    cell.shapes(layers["text"]).insert(db.DText(title, db.DTrans(die_box.left, die_box.top + 1.2 * key)))

    margin = 0.01 * die_box.width()
    target = db.DBox(die_box.left - margin, legend_bottom - margin, die_box.right + margin, die_box.top + 3.5 * key)
    draw(layout, layers, styles, options.picture, options.width, target)

    print(f"{options.picture}: {design}, {len(blocks)} blocks, " +
          ", ".join(f"{label} {count}" for label, count in counts.most_common()))
    print(f"{inserted} inserted cells placed by their nets, {unresolved} of them in {level['plain']} by default")


if __name__ == "__main__":
    main()
