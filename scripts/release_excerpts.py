"""Short excerpts of a build's sign-off timing and global-route congestion.

Writes, for each level, mode and corner, the worst setup and hold path of the
sign-off run (start, end, arrival, required and slack), and the final
congestion table of each level's global route. Fails on a missing report or
a report that it cannot read.
"""
import argparse
import re
import sys
from pathlib import Path

LEVELS = {"kps_lane": "route.log", "kps_top": "groute.log"}
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def worst_path(report):
    text = report.read_text()
    fields = {}
    for key, pattern in (
        ("start", r"^Startpoint: (\S+)"),
        ("end", r"^Endpoint: (\S+)"),
        ("arrival", r"^\s+(-?[0-9.]+)\s+data arrival time"),
        ("required", r"^\s+(-?[0-9.]+)\s+data required time"),
        ("slack", r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)"),
    ):
        match = re.search(pattern, text, re.M)
        if not match:
            raise ValueError(f"{report}: no {key} line")
        fields[key] = match.group(1)
    return fields


def congestion(log):
    lines = log.read_text().splitlines()
    starts = [i for i, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        raise ValueError(f"{log}: no final congestion report")
    table = []
    for line in lines[starts[-1] + 1:]:
        table.append(line)
        if line.startswith("Total"):
            break
    else:
        raise ValueError(f"{log}: congestion table has no total")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    build = Path(args.build)
    out = [f"# {args.title}", "# written by scripts/release_excerpts.py from the sign-off reports", ""]
    try:
        for level, log in LEVELS.items():
            out.append(f"== {level}: worst paths of the sign-off run (ns)")
            for mode in MODES:
                for corner in CORNERS:
                    for check in ("setup", "hold"):
                        report = build / "signoff" / level / "timing" / mode / corner / f"{check}.rpt"
                        path = worst_path(report)
                        out.append(f"{mode:5} {corner} {check:5} slack {path['slack']:>9}  "
                                   f"arrival {path['arrival']:>7} required {path['required']:>7}  "
                                   f"{path['start']} -> {path['end']}")
            out.append("")
            out.append(f"== {level}: final global-route congestion (build/{level}/{log})")
            out.extend(congestion(build / level / log))
            out.append("")
    except (OSError, ValueError) as error:
        print(f"release_excerpts: {error}", file=sys.stderr)
        return 1
    Path(args.output).write_text("\n".join(out) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
