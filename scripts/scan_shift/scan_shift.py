"""Scan shift simulation of every chain of a gate-level kps_lane or kps_top in Icarus Verilog."""
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

PROJECT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
BENCH = os.path.join(PROJECT, "tb", "kps_scan_shift_tb.sv")
MODELS = sorted(glob.glob(os.path.join(PROJECT, "tb", "models", "*.sv")))
REPORT_LINE = re.compile(r"chain (\d+) flops (\d+) first (\S+) last (\S+)")


class CannotRun(Exception):
    pass


def kit_models():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    # The sequential file is left out: its scan flops and clock gate come
    # from tb/models, and Icarus rejects a module defined twice.
    files = sorted(path for path in glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v"))
                   if "_SEQ_" not in os.path.basename(path))
    if not files:
        raise CannotRun(f"no ASAP7 cell models in {folder}")
    return files


def read_chains(path):
    if not os.path.isfile(path):
        raise CannotRun(f"chain report {path} is missing")
    chains = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip():
                continue
            match = REPORT_LINE.fullmatch(line.strip())
            if not match:
                raise CannotRun(f"{path}:{number}: unreadable line {line.strip()!r}")
            index, flops, first, last = match.groups()
            if int(index) != len(chains):
                raise CannotRun(f"{path}:{number}: chain {index} out of order")
            chains.append({"flops": int(flops), "first": first.replace("\\", ""),
                           "last": last.replace("\\", "")})
    if not chains:
        raise CannotRun(f"{path} lists no chain")
    return chains


def read_design(path, top):
    if not os.path.isfile(path):
        raise CannotRun(f"netlist {path} is missing")
    try:
        modules = netlist.read_netlist(path)
    except netlist.NetlistError as error:
        raise CannotRun(f"netlist {path}: {error}")
    if top not in modules:
        raise CannotRun(f"netlist {path} holds no module {top}")
    return modules


# The kit's Verilog covers its RVT cells only. Every other flavour of a cell
# has the same function, so it takes the RVT model's ports and a wrapper.
def add_flavours(modules, cells):
    used = {instance.cell for module in modules.values() for instance in module.instances}
    flavours = []
    for cell in sorted(used):
        if cell in cells or cell in modules:
            continue
        match = re.fullmatch(r"(\w+_ASAP7_75t_)(L|SL)", cell)
        if not match or match.group(1) + "R" not in cells:
            raise CannotRun(f"no simulation model for cell {cell}")
        cells[cell] = cells[match.group(1) + "R"]
        flavours.append(cell)
    return flavours


def write_wrappers(flavours, cells, path):
    lines = []
    for cell in flavours:
        ports = cells[cell]
        lines.append(f"module {cell} ({', '.join(ports)});")
        for port, (direction, bits) in ports.items():
            width = f"[{bits[0]}:{bits[1]}] " if bits else ""
            lines.append(f"  {direction} {width}{port};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {re.sub(r'_(L|SL)$', '_R', cell)} base ({connections});")
        lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


# Lane L of the top, whose chains sit on scan_in[24L+23:24L]
LANE_INSTANCE = "g_lane[{}].u_lane"


def check_chain(design, problems, index, label):
    """Trace one chain back from scan_out and hold it to its own scan_in."""
    stages, source, inversions = design.trace_chain(f"scan_out[{index}]")
    if source != f"scan_in[{index}]":
        problems.append(f"{label}: scan_out[{index}] traces back to {source}, not scan_in[{index}]")
    if inversions:
        problems.append(f"{label}: {inversions} inverters between its stages")
    return stages


def check_flop_chain(design, problems, index, chain, limit, label, order):
    if chain["flops"] > limit:
        problems.append(f"{label}: {chain['flops']} flops, over the limit of {limit}")
    stages = check_chain(design, problems, index, label)
    flops = [stage[1] for stage in stages if stage[0] == "flop"]
    if len(flops) != len(stages):
        problems.append(f"{label}: passes through a lower level")
    if len(flops) != chain["flops"]:
        problems.append(f"{label}: {len(flops)} flops in the netlist, {chain['flops']} in the report")
    if flops and (flops[0] != chain["first"] or flops[-1] != chain["last"]):
        problems.append(f"{label}: runs from {flops[0]} to {flops[-1]}, "
                        f"the report gives {chain['first']} to {chain['last']}")
    order.append((index, flops))


def check_coverage(design, order, problems, label):
    """Every scan flop of the level sits in exactly one chain."""
    chained = {}
    for index, flops in order:
        for flop in flops:
            if flop in chained:
                problems.append(f"{label}: {flop} is in chains {chained[flop]} and {index}")
            chained[flop] = index
    left_out = [instance.name for instance in design.module.instances
                if netlist.SCAN_FLOP.match(instance.cell) and instance.name not in chained]
    if left_out:
        problems.append(f"{label}: {len(left_out)} scan flops in no chain, such as {left_out[0]}")


def check_scan_enable(design, problems, label):
    for instance in design.module.instances:
        ports = design.cell_ports(instance.cell)
        if "scan_en" in ports:
            pin = "scan_en"
        elif netlist.SCAN_FLOP.match(instance.cell) or netlist.CLOCK_GATE.match(instance.cell):
            pin = "SE"
        else:
            continue
        driver, inversions = design.trace_back(design.pin_net(instance, pin))
        if driver != ("port", "scan_en") or inversions:
            problems.append(f"{label}: {pin} of {instance.name} ({instance.cell}) is not on scan_en")


def lane_checks(design, chains, limit, problems, order):
    width = design.module.ports.get("scan_out", (None, None))[1]
    if width is None or width[0] - width[1] + 1 != len(chains):
        raise CannotRun(f"kps_lane scan_out is {width}, the report lists {len(chains)} chains")
    for index, chain in enumerate(chains):
        check_flop_chain(design, problems, index, chain, limit, f"lane chain {index}", order)
    check_coverage(design, order, problems, "kps_lane")
    check_scan_enable(design, problems, "kps_lane")
    return [chain["flops"] for chain in chains]


def top_checks(design, chains, lane_chains, limit, problems, order):
    lanes = [instance for instance in design.module.instances if instance.cell == "kps_lane"]
    if not lanes:
        raise CannotRun("the top netlist holds no kps_lane instance")
    offset = len(lane_chains) * len(lanes)
    width = design.module.ports.get("scan_out", (None, None))[1]
    if width is None or width[0] - width[1] + 1 != offset + len(chains):
        raise CannotRun(f"kps_top scan_out is {width}: {len(lanes)} lanes of {len(lane_chains)} "
                        f"chains and {len(chains)} top chains need {offset + len(chains)} bits")
    lengths = []
    for index in range(offset):
        lane, bit = divmod(index, len(lane_chains))
        name = LANE_INSTANCE.format(lane)
        label = f"top chain {index} (lane {lane} chain {bit})"
        stages = check_chain(design, problems, index, label)
        if stages != [("block", name, bit)]:
            found = ", ".join(" ".join(str(part) for part in stage[1:]) for stage in stages[:3])
            problems.append(f"{label}: holds {found or 'nothing'} in place of scan_out[{bit}] of {name} alone")
        lengths.append(lane_chains[bit]["flops"])
        order.append((index, [f"{name} scan_out[{bit}]"]))
    top_order = []
    for number, chain in enumerate(chains):
        label = f"top chain {offset + number} (top logic chain {number})"
        check_flop_chain(design, problems, offset + number, chain, limit, label, top_order)
        lengths.append(chain["flops"])
    check_coverage(design, top_order, problems, "kps_top")
    check_scan_enable(design, problems, "kps_top")
    order.extend(top_order)
    return lengths, len(lanes)


def run(command, log, timeout, what):
    start = time.monotonic()
    try:
        with open(log, "w") as file:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{what} timed out after {timeout} s (log {log})")
    seconds = time.monotonic() - start
    print(f"{what}: {seconds:.1f} s, exit status {result.returncode}, log {log}")
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.rpt of the level")
    parser.add_argument("--lane-netlist", help="kps_lane netlist, for the top")
    parser.add_argument("--lane-chains", help="kps_lane scan_chains.rpt, for the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    arguments = parser.parse_args()

    problems = []
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CannotRun(f"{tool} not found")
        os.makedirs(arguments.out, exist_ok=True)
        kit = kit_models()
        cells = netlist.read_model_ports(kit + MODELS)

        # Netlists and chain reports
        start = time.monotonic()
        lane_path = arguments.netlist if arguments.level == "lane" else arguments.lane_netlist
        lane_report = arguments.chains if arguments.level == "lane" else arguments.lane_chains
        if lane_path is None or lane_report is None:
            raise CannotRun("the top needs --lane-netlist and --lane-chains")
        lane_chains = read_chains(lane_report)
        modules = read_design(lane_path, "kps_lane")
        netlists = [lane_path]
        if arguments.level == "top":
            top_modules = read_design(arguments.netlist, "kps_top")
            if "kps_lane" in top_modules:
                raise CannotRun(f"{arguments.netlist} defines kps_lane itself")
            modules.update(top_modules)
            netlists.append(arguments.netlist)
        wrappers = os.path.join(arguments.out, "flavour_cells.v")
        write_wrappers(add_flavours(modules, cells), cells, wrappers)
        cells["kps_lane"] = modules["kps_lane"].ports

        # Structure
        order = []
        lane_design = netlist.Design(modules["kps_lane"], cells)
        lengths = lane_checks(lane_design, lane_chains, arguments.limit, problems, order)
        defines = []
        if arguments.level == "top":
            top_chains = read_chains(arguments.chains)
            top_design = netlist.Design(modules["kps_top"], cells)
            order = []
            lengths, lanes = top_checks(top_design, top_chains, lane_chains, arguments.limit, problems, order)
            defines = ["-DKPS_SCAN_TOP"]
            print(f"kps_top: {lanes} lanes, {len(lengths)} chains")
        with open(os.path.join(arguments.out, "chain_order.txt"), "w") as file:
            for index, stages in order:
                file.write(f"chain {index} stages {len(stages)}: {' '.join(stages)}\n")
        print(f"structure: {len(lengths)} chains traced, longest {max(lengths)} flops, "
              f"{time.monotonic() - start:.1f} s")
        for problem in problems:
            print(f"FAIL {problem}")
        lengths_file = os.path.join(arguments.out, "chain_lengths.hex")
        with open(lengths_file, "w") as file:
            file.write("".join(f"{length:04x}\n" for length in lengths))

        # Simulation
        binary = os.path.join(arguments.out, "scan_shift.vvp")
        command = ["iverilog", "-g2012", "-s", "kps_scan_shift_tb", f"-Pkps_scan_shift_tb.CHAINS={len(lengths)}",
                   *defines, "-o", binary, BENCH, wrappers, *netlists]
        for library in kit + MODELS:
            command += ["-l", library]
        if os.path.exists(binary):
            os.remove(binary)
        compile_log = os.path.join(arguments.out, "compile.log")
        status = run(command, compile_log, arguments.timeout, "iverilog")
        if status != 0 or not os.path.isfile(binary):
            raise CannotRun(f"iverilog failed (log {compile_log})")

        # A port of the wrong width is only a warning in Icarus, so the build
        # must be silent.
        with open(compile_log) as file:
            messages = file.read().splitlines()
        if messages:
            raise CannotRun(f"iverilog gave {len(messages)} messages, the first: {messages[0]} (log {compile_log})")
        simulation_log = os.path.join(arguments.out, "simulation.log")
        status = run(["vvp", "-n", binary, f"+lengths={lengths_file}", f"+seed={arguments.seed}"],
                     simulation_log, arguments.timeout, "vvp")
        with open(simulation_log) as file:
            lines = file.read().splitlines()
        verdicts = [line for line in lines if line.startswith("SCAN SHIFT ")]
        for line in lines:
            if line.startswith(("FAIL", "- ", "SCAN SHIFT")):
                print(f"vvp: {line}")
        if status != 0:
            problems.append(f"vvp exit status {status}")
        if len(verdicts) != 1:
            problems.append(f"the simulation gave {len(verdicts)} verdicts (log {simulation_log})")
        elif not verdicts[0].startswith("SCAN SHIFT PASS"):
            problems.append("the simulation failed")
        elif any(line.startswith("FAIL") for line in lines):
            problems.append("the simulation reported a mismatch")
    except CannotRun as error:
        print(f"SCAN SHIFT FAIL: cannot run: {error}")
        return 1
    except netlist.NetlistError as error:
        print(f"SCAN SHIFT FAIL: cannot run: {error}")
        return 1

    if problems:
        print(f"SCAN SHIFT FAIL: {arguments.level}, {len(problems)} problems")
        return 1
    print(f"SCAN SHIFT PASS: {arguments.level}, {len(lengths)} chains, longest {max(lengths)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
