"""Copy of a kps_lane netlist with a broken scan chain, for the failing run of the scan shift check."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from scan_shift import MODELS, CannotRun, add_flavours, kit_models  # noqa: E402

SCAN_INPUT = r"\.SI\(((?:\\\S+ )|[^()\s]+)\)"


def instance_span(text, name):
    """Start and end of the text of one instance."""
    written = re.escape(name) if re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape("\\" + name + " ")
    match = re.search(r"\n\s*\w+\s+" + written + r"\s*\(", text)
    if not match:
        raise SystemExit(f"break_chain: instance {name} not found")
    end = text.index(");", match.end())
    return match.start(), end


def scan_input(text, name):
    start, end = instance_span(text, name)
    match = re.compile(SCAN_INPUT).search(text, start, end)
    if not match:
        raise SystemExit(f"break_chain: {name} has no SI connection")
    return match


def set_scan_input(text, name, connection):
    match = scan_input(text, name)
    return text[:match.start(1)] + connection + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    defect = parser.add_mutually_exclusive_group(required=True)
    defect.add_argument("--swap", nargs=2, type=int, metavar=("CHAIN", "CHAIN"),
                        help="swap the scan inputs of two chains")
    defect.add_argument("--skip", nargs=2, type=int, metavar=("CHAIN", "FLOP"),
                        help="feed flop FLOP (counted from 0 at scan_in) from the input of the flop before it")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as file:
            text = file.read()
        modules = netlist.read_netlist(arguments.netlist)
        cells = netlist.read_model_ports(kit_models() + MODELS)
        add_flavours(modules, cells)
    except (OSError, CannotRun, netlist.NetlistError) as error:
        raise SystemExit(f"break_chain: {error}")
    design = netlist.Design(modules["kps_lane"], cells)

    def chain_flops(chain):
        stages, source, _ = design.trace_chain(f"scan_out[{chain}]")
        if source != f"scan_in[{chain}]" or not stages:
            raise SystemExit(f"break_chain: chain {chain} of {arguments.netlist} is broken already")
        return [stage[1] for stage in stages]

    if arguments.swap:
        first, second = (chain_flops(chain)[0] for chain in arguments.swap)
        first_input = scan_input(text, first).group(1)
        second_input = scan_input(text, second).group(1)
        text = set_scan_input(text, first, second_input)
        text = set_scan_input(text, second, first_input)
        print(f"break_chain: chains {arguments.swap[0]} and {arguments.swap[1]} swap their scan inputs "
              f"({first} takes {second_input.strip()}, {second} takes {first_input.strip()})")
    else:
        chain, position = arguments.skip
        flops = chain_flops(chain)
        if not 1 <= position < len(flops):
            raise SystemExit(f"break_chain: chain {chain} has no flop {position} after its first")
        previous_input = scan_input(text, flops[position - 1]).group(1)
        text = set_scan_input(text, flops[position], previous_input)
        print(f"break_chain: chain {chain} leaves out {flops[position - 1]}, "
              f"{len(flops) - 1} flops in place of {len(flops)}")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
