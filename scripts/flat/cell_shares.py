#!/usr/bin/env python3
"""Hold-buffer share of standard-cell area, flat, and SLVT share of cells per level."""

import argparse
import re
import sys

KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DELAY_CELL = re.compile(r"^HB\d")
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


class NetlistError(Exception):
    pass


def read_instances(file_name, module):
    """Instances of one module of a structural netlist, as (master, name) pairs."""
    try:
        with open(file_name) as source:
            text = source.read()
    except OSError as error:
        raise NetlistError(f"{file_name}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)

    # Statements of the module
    found = False
    instances = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "module":
            name = tokens[index + 1].lstrip("\\")
            end = tokens.index(";", index)
            if name != module:
                index = tokens.index("endmodule", end)
                index += 1
                continue
            found = True
            index = end + 1
            while index < len(tokens) and tokens[index] != "endmodule":
                word = tokens[index]
                end = tokens.index(";", index)
                if word in DECLARATIONS:
                    pass
                elif re.match(r"[A-Za-z_\\]", word) and tokens[index + 2] == "(" and tokens[end - 1] == ")":
                    instances.append((word.lstrip("\\"), tokens[index + 1].lstrip("\\")))
                else:
                    raise NetlistError(f"{file_name}: unparsed statement in {module}: "
                                       + " ".join(tokens[index:min(end, index + 8)]))
                index = end + 1
        index += 1
    if not found:
        raise NetlistError(f"{file_name}: no module {module}")
    if not instances:
        raise NetlistError(f"{file_name}: module {module} holds no instances")
    return instances


def read_areas(lef_files):
    areas = {}
    for file_name in lef_files:
        master = None
        with open(file_name) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    areas[master] = float(words[1]) * float(words[3])
                elif master and words[:2] == ["END", master]:
                    master = None
    return areas


def classify(instances, macros, file_name):
    """Standard cells of a level, leaving out macros and physical-only cells."""
    cells = []
    skipped = {"macros": 0, "physical": 0}
    for master, name in instances:
        if master in macros:
            skipped["macros"] += 1
        elif PHYSICAL_CELL.match(master):
            skipped["physical"] += 1
        elif KIT_CELL.search(master):
            cells.append((master, name))
        else:
            raise NetlistError(f"{file_name}: {name} is a {master}, neither a kit cell nor a macro")
    return cells, skipped


def is_hold_buffer(master, name):
    return bool(HOLD_NAME.search(name) or DELAY_CELL.match(master))


def hold_share(arguments, lines):
    areas = read_areas(arguments.lef)
    macros = {"fakeram7_256x32", "kps_lane"}
    lane_instances = read_instances(arguments.lane, "kps_lane")
    levels = [("kps_lane", arguments.lane, lane_instances, 1)]
    if arguments.top:
        top_instances = read_instances(arguments.top, "kps_top")
        lane_count = sum(1 for master, name in top_instances if master == "kps_lane")
        if not lane_count:
            raise NetlistError(f"{arguments.top}: no kps_lane instance")
        levels = [("kps_lane", arguments.lane, lane_instances, lane_count),
                  ("kps_top", arguments.top, top_instances, 1)]
        lines.append(f"design: kps_top flat, {lane_count} lanes of kps_lane")
    else:
        lines.append("design: kps_lane alone")
    lines.append("rule: a hold buffer is a cell named hold<N> by hold repair, or any kit delay cell (HB*);"
                 " standard-cell area leaves out the SRAMs and lanes, and the taps, fillers and decaps,"
                 " which the netlists leave out too")
    lines.append(f"{'level':<10} {'copies':>6} {'cells':>7} {'area um2':>10} {'hold':>6} {'hold um2':>9}"
                 f" {'share':>6}  netlist")

    # Area by level
    total_area = 0.0
    total_hold = 0.0
    masters = {}
    for level, file_name, instances, copies in levels:
        cells, skipped = classify(instances, macros, file_name)
        missing = sorted({master for master, name in cells if master not in areas})
        if missing:
            raise NetlistError(f"{file_name}: no LEF size for {', '.join(missing[:5])}")
        area = sum(areas[master] for master, name in cells)
        hold = [(master, name) for master, name in cells if is_hold_buffer(master, name)]
        hold_area = sum(areas[master] for master, name in hold)
        for master, name in hold:
            key = (level, master, "hold<N>" if HOLD_NAME.search(name) else "other name")
            masters[key] = masters.get(key, 0) + 1
        lines.append(f"{level:<10} {copies:>6} {len(cells):>7} {area:>10.1f} {len(hold):>6} {hold_area:>9.1f}"
                     f" {100 * hold_area / area:>5.2f}%  {file_name}")
        if skipped["physical"]:
            lines.append(f"{level}: {skipped['physical']} physical-only cells in the netlist, not counted")
        total_area += copies * area
        total_hold += copies * hold_area
    for (level, master, kind), count in sorted(masters.items()):
        lines.append(f"hold buffers of {level}: {count} {master}, {kind}")

    share = 100 * total_hold / total_area
    lines.append(f"{'flat' if arguments.top else 'lane'}: hold buffers {total_hold:.1f} of {total_area:.1f} um2, {share:.2f}%,"
                 f" limit {arguments.limit:g}%")
    if share > arguments.limit:
        return [f"hold-buffer share {share:.2f}% is above {arguments.limit:g}%"]
    return []


def slvt_share(arguments, lines):
    failures = []
    lines.append("rule: SLVT cells (master *_ASAP7_75t_SL) over every standard cell of the level's netlist,"
                 " without macros and physical-only cells")
    lines.append(f"{'level':<10} {'cells':>7} {'SLVT':>7} {'share':>7}  netlist")
    for entry in arguments.netlist:
        level, separator, file_name = entry.partition("=")
        if not separator:
            raise NetlistError(f"--netlist {entry} is not LEVEL=FILE")
        cells, skipped = classify(read_instances(file_name, level), {"fakeram7_256x32", "kps_lane"},
                                  file_name)
        slvt = sum(1 for master, name in cells if master.endswith("_ASAP7_75t_SL"))
        share = 100 * slvt / len(cells)
        lines.append(f"{level:<10} {len(cells):>7} {slvt:>7} {share:>6.2f}%  {file_name}")
        if share > arguments.limit:
            failures.append(f"{level} SLVT share {share:.2f}% is above {arguments.limit:g}%")
    lines.append(f"limit: {arguments.limit:g}% per level")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    hold = commands.add_parser("hold", help="hold-buffer share of standard-cell area, flat")
    hold.add_argument("--lane", required=True, help="lane netlist")
    hold.add_argument("--top", help="top netlist; without it the lane alone")
    hold.add_argument("--lef", nargs="+", required=True, help="cell LEFs for the areas")
    hold.add_argument("--limit", type=float, required=True, help="percent")
    hold.add_argument("--report", required=True)
    slvt = commands.add_parser("slvt", help="SLVT share of cells, per level")
    slvt.add_argument("--netlist", action="append", required=True, help="LEVEL=FILE, one a level")
    slvt.add_argument("--limit", type=float, required=True, help="percent")
    slvt.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    try:
        check = hold_share if arguments.command == "hold" else slvt_share
        failures = check(arguments, lines)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        failures = [f"can't measure: {error}"]
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append(f"result: FAIL, {'; '.join(failures)}" if failures else "result: PASS")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
