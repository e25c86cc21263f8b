"""Abstract LEF against the GDS top cell: outline, pin names and pin labels."""

import argparse
import re
import sys

import klayout.db as kdb


def read_lef(path, macro_name):
    # The abstract writer puts one statement on a line; any other line fails.
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
    pin = None
    layer = None
    section = None
    found = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]

            if section == "units":
                if keyword == "DATABASE":
                    continue
                if words == ["END", "UNITS"]:
                    section = None
                    continue
            elif section is None:
                if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                    continue
                if keyword == "UNITS":
                    section = "units"
                    continue
                if keyword == "MACRO" and len(words) == 2:
                    if words[1] != macro_name:
                        raise ValueError(f"{path}:{number}: macro {words[1]}, expected {macro_name}")
                    section = "macro"
                    found = True
                    continue
                if words == ["END", "LIBRARY"]:
                    continue
            elif section == "macro":
                if keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                    continue
                if keyword == "ORIGIN" and len(words) == 4:
                    macro["origin"] = (float(words[1]), float(words[2]))
                    continue
                if keyword == "SIZE" and len(words) == 5 and words[2] == "BY":
                    macro["size"] = (float(words[1]), float(words[3]))
                    continue
                if keyword == "PIN" and len(words) == 2:
                    pin = words[1]
                    macro["pins"].setdefault(pin, [])
                    section = "pin"
                    continue
                if keyword == "OBS" and len(words) == 1:
                    section = "obs"
                    continue
                if words == ["END", macro_name]:
                    section = None
                    continue
            elif section == "pin":
                if keyword in ("DIRECTION", "USE", "SHAPE"):
                    continue
                if keyword == "PORT":
                    section = "port"
                    continue
                if words == ["END", pin]:
                    section = "macro"
                    continue
            elif section == "port":
                if keyword == "LAYER":
                    layer = words[1]
                    continue
                if keyword == "RECT" and len(words) == 6:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    macro["pins"][pin].append((layer, kdb.DBox(x1, y1, x2, y2)))
                    continue
                if words == ["END"]:
                    section = "pin"
                    continue
            elif section == "obs":
                if keyword in ("LAYER", "RECT"):
                    continue
                if words == ["END"]:
                    section = "macro"
                    continue
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not found:
        raise ValueError(f"{path}: no MACRO {macro_name}")
    if section is not None:
        raise ValueError(f"{path}: ends inside {section}")
    if macro["size"] is None:
        raise ValueError(f"{path}: MACRO {macro_name} has no SIZE")
    return macro


def read_layer_map(path):
    # 'M5.LABEL : 50/2' entries of the kit's KLayout technology
    with open(path) as technology:
        text = technology.read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise ValueError(f"{path}: no layer map")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    lines = []
    failures = []

    def note(text):
        lines.append(text)
        print(text)

    def fail(text):
        failures.append(text)
        note("FAIL " + text)

    note(f"LEF {options.lef}")
    note(f"GDS {options.gds}")
    try:
        macro = read_lef(options.lef, options.cell)
        layer_names = read_layer_map(options.layer_map)
        layout = kdb.Layout()
        layout.read(options.gds)
    except (OSError, RuntimeError, ValueError) as error:
        fail(str(error))
        macro = None

    if macro is not None:
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [options.cell]:
            fail(f"GDS top cells {tops}, expected only {options.cell}")
        else:
            top = layout.top_cell()
            dbu = layout.dbu

            # Outline
            # The die area is drawn on DIEAREA; the shapes' own extent must
            # agree with it too, so that nothing sticks out of the abstract.
            width, height = macro["size"]
            origin_x, origin_y = macro["origin"]
            outline = kdb.DBox(-origin_x, -origin_y, width - origin_x, height - origin_y)
            note(f"LEF outline {outline}")
            die_layers = [index for index in layout.layer_indexes()
                          if layer_names.get((layout.get_info(index).layer,
                                              layout.get_info(index).datatype)) == "DIEAREA"]
            die_boxes = [shape.dbox for index in die_layers for shape in top.shapes(index).each()]
            if len(die_boxes) != 1:
                fail(f"GDS has {len(die_boxes)} DIEAREA shapes, expected 1")
            elif die_boxes[0] != outline:
                fail(f"GDS DIEAREA {die_boxes[0]} differs from the LEF outline {outline}")
            else:
                note(f"GDS DIEAREA {die_boxes[0]} matches")
            extent = top.dbbox()
            if extent != outline:
                fail(f"GDS extent {extent} differs from the LEF outline {outline}")
            else:
                note(f"GDS extent {extent} matches")

            # Pin labels
            labels = {}
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                name = layer_names.get((info.layer, info.datatype), "")
                for shape in top.shapes(index).each(kdb.Shapes.STexts):
                    point = kdb.DPoint(shape.text.x * dbu, shape.text.y * dbu)
                    if not name.endswith(".LABEL"):
                        fail(f"label {shape.text.string} at {point} on {info}, no label layer")
                        continue
                    labels.setdefault(shape.text.string, []).append((name[:-len(".LABEL")], point))

            lef_pins = set(macro["pins"])
            gds_pins = set(labels)
            for name in sorted(lef_pins - gds_pins):
                fail(f"LEF pin {name} has no label in the GDS")
            for name in sorted(gds_pins - lef_pins):
                fail(f"GDS label {name} is no LEF pin")

            # Each pin must have a label on one of its own LEF shapes
            misplaced = 0
            for name in sorted(lef_pins & gds_pins):
                if not any(layer == label_layer and box.contains(point)
                           for layer, box in macro["pins"][name]
                           for label_layer, point in labels[name]):
                    misplaced += 1
                    fail(f"pin {name}: no label lies on its LEF shapes")
            note(f"pins: LEF {len(lef_pins)}, GDS labels {len(gds_pins)} names "
                 f"({sum(len(points) for points in labels.values())} labels), "
                 f"{len(lef_pins & gds_pins) - misplaced} on their LEF shapes")

    note(f"result: {'FAIL' if failures else 'PASS'}")
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
