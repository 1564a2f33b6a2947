#!/usr/bin/env python3
# ------------------------------------------------------------------
# glitch_report.py   timed against zero-delay toggles by block
# ------------------------------------------------------------------

import argparse
import re
import sys
from collections import deque
from pathlib import Path

VOLTAGE = 1.2
GROUPS = ["lane registers", "lane logic", "shared logic", "clock network",
          "other registers", "other logic", "ports and ties"]
SUMS = {
    "lanes": ["lane registers", "lane logic"],
    "all nets": GROUPS,
}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class LibraryCells:
    """Sequential cells, clock gates and clock pins, from the Liberty files."""

    def __init__(self, paths):
        self.sequential = set()
        self.clock_gates = set()
        self.clock_pins = {}
        for path in paths:
            text = Path(path).read_text()
            headers = list(re.finditer(r"(?m)^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
            if not headers:
                raise ValueError(f"{path}: no cells")
            for index, header in enumerate(headers):
                name = header.group(1)
                end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
                body = text[header.end():end]
                if "clock_gating_integrated_cell" in body:
                    self.clock_gates.add(name)
                if name in self.clock_gates or re.search(r"\b(ff|latch|ff_bank|statetable|memory)\s*\(", body):
                    self.sequential.add(name)
                self.clock_pins[name] = set(re.findall(
                    r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{[^{}]*?\bclock\s*:\s*\"?true", body))

    def is_clock_pin(self, cell, pin):
        return pin in self.clock_pins.get(cell, ())


def read_loads(path):
    """Nets with capacitance in fF and their pins (instance, cell, pin, direction)."""
    nets = {}
    current = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "N" and len(fields) == 3:
                current = unescape(fields[1])
                nets[current] = {"capacitance": float(fields[2]), "pins": []}
            elif fields[0] == "P" and len(fields) == 5 and current is not None:
                instance, cell, pin, direction = fields[1:]
                nets[current]["pins"].append((unescape(instance), cell, pin, direction))
            else:
                raise ValueError(f"{path}:{number}: unparsed line")

    # Supply nets carry no toggles
    return {net: data for net, data in nets.items()
            if not any(direction in ("power", "ground") for *_, direction in data["pins"])}


def read_toggles(path):
    counts = {}
    unknown = 0
    windows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("# window"):
                windows.append(tuple(int(word) for word in line.split()[3:5]))
                continue
            if line.startswith("#") or line.startswith("net\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: unparsed line")
            counts[fields[0]] = int(fields[1])
            unknown += int(fields[2])
    if len(windows) != 1:
        raise ValueError(f"{path}: expected one window, found {len(windows)}")
    return counts, unknown, windows[0]


def classify(nets, library, lane_prefix):
    """Group of each net, after the cell that drives it."""
    driver_net = {}
    inputs = {}
    driver_of = {}
    for net, data in nets.items():
        for instance, cell, pin, direction in data["pins"]:
            if not instance:
                if direction == "input":
                    driver_of[net] = ("", "port")
                continue
            if direction == "output":
                driver_of[net] = (instance, cell)
                driver_net.setdefault(instance, []).append(net)
            elif direction == "input":
                inputs.setdefault(instance, []).append((pin, net, cell))

    # Marks spread backwards from the endpoints through combinational cells:
    # lane for the data input of a lane register, clock for clock pins,
    # other for every other endpoint.
    marks = {}
    queue = deque()

    def mark(net, label):
        driver = driver_of.get(net)
        if driver is None or not driver[0] or driver[1] in library.sequential:
            return
        seen = marks.setdefault(driver[0], set())
        if label not in seen:
            seen.add(label)
            queue.append((driver[0], label))

    for instance, pins in inputs.items():
        cell = pins[0][2]
        if cell not in library.sequential:
            continue
        lane = instance.startswith(lane_prefix)
        for pin, net, _ in pins:
            if library.is_clock_pin(cell, pin):
                mark(net, "clock")
            elif lane and pin == "D":
                mark(net, "lane")
            else:
                mark(net, "other")
    for net, data in nets.items():
        if any(not instance and direction == "output" for instance, _, _, direction in data["pins"]):
            mark(net, "other")
    while queue:
        instance, label = queue.popleft()
        for _, net, _ in inputs.get(instance, []):
            mark(net, label)

    groups = {}
    for net in nets:
        instance, cell = driver_of.get(net, ("", "port"))
        if not instance or cell.startswith("sg13g2_tie"):
            groups[net] = "ports and ties"
        elif cell in library.sequential:
            if cell in library.clock_gates:
                groups[net] = "clock network"
            elif instance.startswith(lane_prefix):
                groups[net] = "lane registers"
            else:
                groups[net] = "other registers"
        else:
            seen = marks.get(instance, set())
            if "clock" in seen:
                groups[net] = "clock network"
            elif seen == {"lane"}:
                groups[net] = "lane logic"
            elif "lane" in seen:
                groups[net] = "shared logic"
            else:
                groups[net] = "other logic"
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--zero", required=True, help="toggles of the zero-delay run")
    parser.add_argument("--timed", required=True, help="toggles of the annotated run")
    parser.add_argument("--loads", required=True, help="nets, pins and capacitance of the layout")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--lane-prefix", default="g_lane[")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        library = LibraryCells(args.liberty)
        nets = read_loads(args.loads)
        zero, zero_unknown, zero_window = read_toggles(args.zero)
        timed, timed_unknown, timed_window = read_toggles(args.timed)
    except (OSError, ValueError) as error:
        print(f"glitch_report: FAIL, {error}")
        return 1

    # Both runs must cover the same nets and the same window
    problems = []
    if zero_window != timed_window:
        problems.append(f"windows differ: {zero_window} and {timed_window}")
    for name, counts in (("zero-delay", zero), ("timed", timed)):
        missing = [net for net in nets if net not in counts]
        extra = [net for net in counts if net not in nets]
        if missing or extra:
            problems.append(f"{name} run: {len(missing)} layout nets not dumped (such as {missing[:3]}), "
                            f"{len(extra)} dumped nets not in the layout (such as {extra[:3]})")
    if not nets:
        problems.append("no nets in the layout table")
    if problems:
        for problem in problems:
            print(f"glitch_report: FAIL, {problem}")
        return 1

    groups = classify(nets, library, args.lane_prefix)
    begin, end = zero_window
    window_ns = (end - begin) / 1000.0
    cycles = window_ns / args.period_ns

    rows = {}
    for group in GROUPS:
        members = [net for net in nets if groups[net] == group]
        rows[group] = {
            "nets": len(members),
            "capacitance": sum(nets[net]["capacitance"] for net in members),
            "zero": sum(zero[net] for net in members),
            "timed": sum(timed[net] for net in members),
            "zero_energy": sum(zero[net] * nets[net]["capacitance"] for net in members),
            "timed_energy": sum(timed[net] * nets[net]["capacitance"] for net in members),
        }
    for name, parts in SUMS.items():
        rows[name] = {key: sum(rows[part][key] for part in parts) for key in rows[GROUPS[0]]}

    def ratio(top, bottom):
        return f"{top / bottom:.3f}" if bottom else "-"

    # Switching power is C V^2 / 2 for each toggle, over the window
    def power_mw(energy_ff):
        return energy_ff * 1e-15 * VOLTAGE * VOLTAGE / 2.0 / (window_ns * 1e-9) * 1e3

    lines = [
        "# generated by scripts/glitch_report.py",
        f"window        {begin / 1000.0:.3f} ns to {end / 1000.0:.3f} ns, {window_ns:.3f} ns, {cycles:.1f} core cycles",
        f"unknown       {zero_unknown} zero-delay and {timed_unknown} timed changes to or from x or z, not counted",
        "",
        f"{'group':<16} {'nets':>7} {'cap_pF':>9} {'zero_toggles':>13} {'timed_toggles':>14} {'factor':>7} "
        f"{'zero_mW':>8} {'timed_mW':>9} {'cap_factor':>10}",
    ]
    for name in GROUPS + list(SUMS):
        row = rows[name]
        lines.append(
            f"{name:<16} {row['nets']:>7} {row['capacitance'] / 1000.0:>9.2f} {row['zero']:>13} {row['timed']:>14} "
            f"{ratio(row['timed'], row['zero']):>7} {power_mw(row['zero_energy']):>8.2f} "
            f"{power_mw(row['timed_energy']):>9.2f} {ratio(row['timed_energy'], row['zero_energy']):>10}")
    text = "\n".join(lines) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")
    all_nets = rows["all nets"]
    print(f"glitch_report: factor {ratio(all_nets['timed'], all_nets['zero'])} overall, "
          f"{ratio(rows['lanes']['timed'], rows['lanes']['zero'])} in the lanes, "
          f"{ratio(all_nets['timed_energy'], all_nets['zero_energy'])} weighted by capacitance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
