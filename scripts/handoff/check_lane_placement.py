"""Lane instances of the assembled GDS against the lane placements of the top DEF."""

import argparse
import re
import sys

import klayout.db as kdb

# KLayout's reading of the DEF orientations
ORIENTATIONS = {"N": "r0", "W": "r90", "S": "r180", "E": "r270",
                "FN": "m90", "FW": "m45", "FS": "m0", "FE": "m135"}


def read_lef_size(path, macro_name):
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if words[:2] == ["MACRO", macro_name]:
                inside = True
            elif inside and words[:1] == ["SIZE"] and len(words) == 4 and words[2] == "BY":
                return float(words[1]), float(words[3])
    raise ValueError(f"{path}: no SIZE for MACRO {macro_name}")


def read_def_placements(path, master):
    # Every statement of COMPONENTS must parse; those of the lane master must
    # be placed or fixed.
    units = None
    placements = []
    statement = ""
    section = False
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            text = line.strip()
            if not section:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;$", text)
                if match:
                    units = int(match.group(1))
                elif re.match(r"COMPONENTS \d+ ;$", text):
                    section = True
                continue
            if text == "END COMPONENTS":
                break
            statement = f"{statement} {text}".strip()
            if not statement.endswith(";"):
                continue
            match = re.match(r"- (\S+) (\S+)((?: \+ [^;]*)?) ;$", statement)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed component: {statement[:120]}")
            name, cell, options = match.groups()
            statement = ""
            if cell != master:
                continue
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b", options)
            if not place:
                raise ValueError(f"{path}:{number}: {name} of {master} is not placed")
            x, y, orientation = place.groups()
            placements.append((name.replace("\\", ""), int(x), int(y), orientation))
        else:
            raise ValueError(f"{path}: no complete COMPONENTS section")
    if units is None:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    return units, placements


def read_gds_placements(path, top_name, master):
    layout = kdb.Layout()
    layout.read(path)
    if layout.cell(top_name) is None or layout.cell(master) is None:
        raise ValueError(f"{path}: no cell {top_name} or {master}")
    top = layout.cell(top_name)
    rows = []
    for instance in top.each_inst():
        if instance.cell.name != master:
            continue
        if instance.is_regular_array():
            raise ValueError(f"{path}: {master} is placed as an array")
        transform = instance.trans
        rows.append((transform.disp.x * layout.dbu, transform.disp.y * layout.dbu,
                     str(transform).split()[0]))
    return rows, layout.cell(master).dbbox()


def read_netlist_lanes(path, master):
    pattern = re.compile(rf"^\s*{re.escape(master)}\s+\\?(\S+)\s*\(")
    with open(path) as netlist:
        return sorted(match.group(1) for match in map(pattern.match, netlist) if match)


def read_list(path):
    rows = []
    with open(path) as placements:
        for number, line in enumerate(placements, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3 or words[2] not in ORIENTATIONS.values():
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            rows.append((float(words[0]), float(words[1]), words[2]))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the lane's abstract")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds", help="the assembled GDS")
    source.add_argument("--gds-list", help="a list written by an earlier run with --gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--master", required=True)
    parser.add_argument("--netlist", required=True, help="the top netlist, with the lanes as instances")
    parser.add_argument("--write-list", help="where to write the GDS instances read")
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

    try:
        width, height = read_lef_size(options.lef, options.master)
        units, placements = read_def_placements(options.def_file, options.master)
        netlist_lanes = read_netlist_lanes(options.netlist, options.master)
        if options.gds:
            note(f"GDS {options.gds}")
            gds_rows, lane_box = read_gds_placements(options.gds, options.top, options.master)
            if lane_box != kdb.DBox(0, 0, width, height):
                fail(f"{options.master} in the GDS spans {lane_box}, its LEF {width} x {height} um")
            if options.write_list:
                with open(options.write_list, "w") as listing:
                    listing.write(f"# {options.master} instances of {options.gds}: x y transform, um\n")
                    for x, y, transform in gds_rows:
                        listing.write(f"{x:.4f} {y:.4f} {transform}\n")
        else:
            note(f"GDS list {options.gds_list}")
            gds_rows = read_list(options.gds_list)
    except (OSError, RuntimeError, ValueError) as error:
        fail(str(error))
        placements = None

    if placements is not None:
        note(f"{options.master} instances: netlist {len(netlist_lanes)}, DEF {len(placements)}, "
             f"GDS {len(gds_rows)}")
        if not netlist_lanes:
            fail(f"{options.netlist} holds no {options.master}")
        if sorted(place[0] for place in placements) != netlist_lanes:
            fail(f"the DEF's lanes differ from the netlist's {netlist_lanes}")
        if len(gds_rows) != len(placements):
            fail(f"GDS holds {len(gds_rows)} lanes, the DEF {len(placements)}")

        # A lane's GDS origin lies off the DEF's lower-left corner by the
        # offset that its orientation gives, (0, height) for FS.
        corners = {"r0": (0, 0), "r90": (height, 0), "r180": (width, height),
                   "r270": (0, width), "m0": (0, height), "m45": (0, 0),
                   "m90": (width, 0), "m135": (height, width)}
        unmatched = list(gds_rows)
        for name, x, y, orientation in sorted(placements):
            transform = ORIENTATIONS[orientation]
            expected_x = x / units + corners[transform][0]
            expected_y = y / units + corners[transform][1]
            match = next((row for row in unmatched
                          if row[2] == transform and abs(row[0] - expected_x) < 1e-3
                          and abs(row[1] - expected_y) < 1e-3), None)
            place = f"{name} at ({x / units:.3f}, {y / units:.3f}) {orientation}"
            if match is None:
                fail(f"{place}: no GDS instance {transform} at ({expected_x:.3f}, {expected_y:.3f})")
            else:
                unmatched.remove(match)
                note(f"{place}: GDS {transform} at ({match[0]:.3f}, {match[1]:.3f})")
        for x, y, transform in unmatched:
            fail(f"GDS instance {transform} at ({x:.3f}, {y:.3f}) has no DEF lane")

    note(f"result: {'FAIL' if failures else 'PASS'}")
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
