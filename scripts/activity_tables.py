#!/usr/bin/env python3
# ------------------------------------------------------------------
# activity_tables.py   clock gating, SRAM enables and lane glitch
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from glitch_report import LibraryCells, classify  # noqa: E402
from power_nets import NetlistError, read_loads  # noqa: E402

VOLTAGE = 1.2
LANE = re.compile(r"^g_lane\[\d+\]\.u_lane\.")


class TableError(Exception):
    pass


def read_cycles(path):
    """Register groups and SRAMs of a run's cycle table, and its cycle count."""
    cycles = None
    registers = {}
    srams = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# cycles "):
                cycles = int(line.split()[2])
            elif line.startswith("#") or fields[0] == "kind":
                continue
            elif fields[0] == "register" and len(fields) == 5:
                registers[fields[1]] = [int(value) for value in fields[2:]]
            elif fields[0] == "sram" and len(fields) == 7:
                srams[fields[1]] = [int(value) for value in fields[2:]]
            else:
                raise TableError(f"{path}:{number}: unparsed line")
    if not cycles or not registers or not srams:
        raise TableError(f"{path}: no cycle count, register groups or SRAMs")
    return cycles, registers, srams


def read_activity(path):
    counts = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or line.startswith("net\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise TableError(f"{path}:{number}: unparsed line")
            counts[fields[0]] = int(fields[1])
    return counts


def gating_lines(workload, idle):
    work_cycles, work_registers, _ = workload
    idle_cycles, idle_registers, _ = idle
    rows = []
    for name, (flops, clocked, changed) in work_registers.items():
        if name not in idle_registers:
            raise TableError(f"register group {name} missing from the idle run")
        _, idle_clocked, idle_changed = idle_registers[name]
        waste = flops * (clocked - changed) / work_cycles
        rows.append((waste, name, flops, clocked / work_cycles, changed / work_cycles,
                     idle_clocked / idle_cycles, idle_changed / idle_cycles))
    rows.sort(key=lambda row: (-row[0], row[1]))
    lines = [f"Clock pulses against changes of each register group ({work_cycles} workload and {idle_cycles} "
             "idle cycles, zero delay)",
             "clocked: share of cycles with a rising edge at any flip-flop's clock pin; changed: share with any "
             "output changing; idle flops: flops x (clocked - changed) on the workload",
             f"{'register':<34}{'flops':>6}{'clocked':>9}{'changed':>9}{'idle_clk':>9}{'idle_chg':>9}"
             f"{'idle flops':>11}"]
    for waste, name, flops, clocked, changed, idle_clocked, idle_changed in rows:
        lines.append(f"{name:<34}{flops:>6}{clocked:>9.3f}{changed:>9.3f}{idle_clocked:>9.3f}"
                     f"{idle_changed:>9.3f}{waste:>11.1f}")
    return lines


def sram_lines(workload, idle):
    lines = ["Enabled edges of each SRAM (A_MEN high at a rising A_CLK) and address toggles",
             f"{'SRAM':<14}{'run':<10}{'edges':>7}{'enabled':>9}{'writes':>8}{'reads':>7}"
             f"{'addr_en':>9}{'addr_dis':>9}"]
    for name in sorted(workload[2]):
        for label, run in (("workload", workload), ("idle", idle)):
            if name not in run[2]:
                raise TableError(f"SRAM {name} missing from the {label} run")
            edges, enabled, writes, address_enabled, address_disabled = run[2][name]
            lines.append(f"{name:<14}{label:<10}{edges:>7}{enabled:>9}{writes:>8}{enabled - writes:>7}"
                         f"{address_enabled:>9}{address_disabled:>9}")
    return lines


# Lane registers by the edge of the schedule that loads them
REGISTER_STAGES = [
    ("operand", re.compile(r"\.operand_(rx|c|d)$")),
    ("partial", re.compile(r"\.partial_(sum|carry)$")),
    ("tree", re.compile(r"\.tree_(sum|carry)")),
    ("accumulator", re.compile(r"\.accumulator$")),
    ("passed", re.compile(r"\.passed$")),
]
STAGE_ORDER = ["operand select", "Booth digit selection", "partial products", "compressor level 1",
               "compressor level 2", "compressor level 3", "compressor level 4", "compressor level 5",
               "compressor level 6", "compressor level 7", "compressor level 8", "final adder", "pass and control", "several stages"]


def register_stage(instance):
    name = re.sub(r"(\[\d+\])*$", "", instance.split("$", 1)[0])
    for stage, pattern in REGISTER_STAGES:
        if pattern.search(name):
            return stage
    return "control"


def lane_stages(nets, library, lane_nets):
    """Stage of each lane logic net, from the register it feeds and its XOR depth."""
    driver = {}
    inputs = {}
    loads = {}
    for net, data in nets.items():
        for instance, cell, pin, direction in data["pins"]:
            if not instance:
                continue
            if direction == "output":
                driver[net] = (instance, cell)
            elif direction == "input":
                inputs.setdefault(instance, []).append(net)
                loads.setdefault(net, []).append((instance, cell, pin))

    # Register kinds that each net reaches through logic alone
    captures = {}
    stack = []
    for net in lane_nets:
        for instance, cell, pin in loads.get(net, []):
            if cell in library.sequential and pin == "D" and LANE.match(instance):
                captures.setdefault(net, set()).add(register_stage(instance))
                stack.append(net)
    while stack:
        net = stack.pop()
        source = driver.get(net)
        if source is None or source[1] in library.sequential:
            continue
        for upstream in inputs.get(source[0], []):
            if upstream in lane_nets:
                before = captures.setdefault(upstream, set())
                if not captures[net] <= before:
                    before |= captures[net]
                    stack.append(upstream)

    # XOR and XNOR cells on the deepest path from a register or a net outside the lanes
    depth = {}
    for start in lane_nets:
        if start in depth:
            continue
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in depth:
                continue
            source = driver.get(net)
            if net not in lane_nets or source is None or source[1] in library.sequential:
                depth[net] = 0
                continue
            upstream = [other for other in inputs.get(source[0], []) if other not in depth]
            if upstream and not expanded:
                stack.append((net, True))
                stack.extend((other, False) for other in upstream)
                continue
            if upstream:
                raise TableError(f"a loop of logic through {net}")
            step = 1 if re.match(r"sg13g2_x(n)?or", source[1]) else 0
            depth[net] = max((depth[other] for other in inputs.get(source[0], [])), default=0) + step

    # The tree's levels continue the count of the levels before edge 5
    offset = max((depth[net] // 2 for net in lane_nets
                  if captures.get(net, set()) - {"control"} == {"partial"} and depth[net] >= 2), default=0)

    stages = {}
    for net in lane_nets:
        kinds = captures.get(net, set())
        xor_depth = depth[net]
        if not kinds or kinds <= {"control", "passed"}:
            stages[net] = "pass and control"
        elif len(kinds - {"control"}) > 1:
            stages[net] = "several stages"
        elif "operand" in kinds:
            stages[net] = "operand select"
        elif "partial" in kinds:
            if xor_depth == 0:
                stages[net] = "Booth digit selection"
            elif xor_depth == 1:
                stages[net] = "partial products"
            else:
                stages[net] = f"compressor level {xor_depth // 2}"
        elif "tree" in kinds:
            stages[net] = f"compressor level {offset + (xor_depth + 1) // 2}"
        elif "accumulator" in kinds:
            stages[net] = "final adder"
        else:
            stages[net] = "pass and control"
    return stages


def glitch_lines(nets, library, zero, timed, window_ns):
    groups = classify(nets, library, "g_lane[")
    lane_nets = {net for net, group in groups.items() if group == "lane logic"}
    missing = [net for net in lane_nets if net not in zero or net not in timed]
    if missing:
        raise TableError(f"{len(missing)} lane nets have no toggles, such as {missing[:3]}")

    stages = lane_stages(nets, library, lane_nets)
    for net, group in groups.items():
        if group == "lane registers":
            instance = nets_driver(nets, net)
            stages[net] = "accumulator" if instance.split("$", 1)[0].rstrip("]0123456789[").endswith(
                ".accumulator") else "lane registers"

    order = STAGE_ORDER + sorted({stage for stage in stages.values() if stage not in STAGE_ORDER}
                                 - {"lane registers", "accumulator"}) + ["accumulator", "lane registers"]
    scale = VOLTAGE * VOLTAGE / 2.0 * 1e-15 / (window_ns * 1e-9) * 1e3
    lines = ["Lane nets by stage of the schedule, zero-delay against timed toggles",
             f"{'stage':<30}{'nets':>7}{'cap_pF':>9}{'zero':>12}{'timed':>12}{'factor':>8}{'cap_factor':>11}"
             f"{'zero_mW':>9}{'timed_mW':>9}"]
    total = [0, 0.0, 0, 0, 0.0, 0.0]
    for stage in order:
        members = [net for net, label in stages.items() if label == stage]
        if not members:
            continue
        cap = sum(nets[net]["capacitance"] for net in members)
        zero_toggles = sum(zero[net] for net in members)
        timed_toggles = sum(timed[net] for net in members)
        zero_energy = sum(zero[net] * nets[net]["capacitance"] for net in members)
        timed_energy = sum(timed[net] * nets[net]["capacitance"] for net in members)
        row = [len(members), cap, zero_toggles, timed_toggles, zero_energy, timed_energy]
        total = [a + b for a, b in zip(total, row)]
        lines.append(row_line(stage, row, scale))
    lines.append(row_line("lanes", total, scale))
    return lines


def nets_driver(nets, net):
    return next((instance for instance, _, _, direction in nets[net]["pins"] if direction == "output"), "")


def row_line(label, row, scale):
    count, cap, zero_toggles, timed_toggles, zero_energy, timed_energy = row
    factor = f"{timed_toggles / zero_toggles:.3f}" if zero_toggles else "-"
    cap_factor = f"{timed_energy / zero_energy:.3f}" if zero_energy else "-"
    return (f"{label:<30}{count:>7}{cap / 1000:>9.2f}{zero_toggles:>12}{timed_toggles:>12}{factor:>8}"
            f"{cap_factor:>11}{zero_energy * scale:>9.2f}{timed_energy * scale:>9.2f}")


def window_ns(path):
    with open(path) as table:
        for line in table:
            match = re.match(r"^# window (\d+) (\d+) ps$", line)
            if match:
                return (int(match.group(2)) - int(match.group(1))) / 1000.0
    raise TableError(f"{path}: no window line")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--loads", required=True, help="nets, pins and capacitance of the layout")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--workload", required=True, help="folder of the zero-delay workload run")
    parser.add_argument("--idle", required=True, help="folder of the zero-delay idle run")
    parser.add_argument("--timed", required=True, help="folder of the timed workload run")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        workload = read_cycles(f"{args.workload}/cycles.tsv")
        idle = read_cycles(f"{args.idle}/cycles.tsv")
        lines = ["# generated by scripts/activity_tables.py", ""]
        lines += gating_lines(workload, idle) + [""] + sram_lines(workload, idle) + [""]
        nets = {net: data for net, data in read_loads(args.loads).items()
                if not any(direction in ("power", "ground") for *_, direction in data["pins"])}
        library = LibraryCells(args.liberty)
        zero = read_activity(f"{args.workload}/activity.tsv")
        timed = read_activity(f"{args.timed}/activity.tsv")
        window = window_ns(f"{args.workload}/activity.tsv")
        if window != window_ns(f"{args.timed}/activity.tsv"):
            raise TableError("the zero-delay and timed windows differ")
        lines += glitch_lines(nets, library, zero, timed, window)
    except (OSError, ValueError, TableError, NetlistError) as error:
        print(f"activity_tables: FAIL, {error}")
        return 1
    text = "\n".join(lines) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
