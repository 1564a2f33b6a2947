#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift.py   traces the scan chains and shifts through them
# ------------------------------------------------------------------

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 16

BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PLAIN_FLOP = re.compile(r"sg13g2_dfrbpq?_\d+$")

# Spare flops stay off the chains
SPARE_PREFIX = "spare_"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def statements(text):
    # Escaped names may hold any character but white space, so a statement
    # ends at the first semicolon outside one.
    current = []
    position = 0
    length = len(text)
    while position < length:
        char = text[position]
        if char == "\\":
            end = position
            while end < length and not text[end].isspace():
                end += 1
            current.append(text[position:end + 1])
            position = end + 1
            continue
        if char == ";":
            yield "".join(current)
            current = []
        else:
            current.append(char)
        position += 1


class Netlist:
    def __init__(self, path):
        self.master = {}
        self.pins = {}
        self.loads = {}
        self.driver = {}
        self.aliases = {}
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)//.*$", "", text)
        modules = re.findall(r"(?m)^\s*module\s+(\\\S+|\w+)", text)
        if len(modules) != 1:
            raise ValueError(f"{path}: expected one flat module, found {len(modules)}")
        for statement in statements(text):
            match = ASSIGN.match(statement)
            if match:
                target, source = net_name(match.group(1)), net_name(match.group(2))
                self.aliases[target] = source
                self.loads.setdefault(source, []).append(("assign", target))
                continue
            match = INSTANCE.match(statement)
            if not match or match.group(1) in {"module", "input", "output", "inout", "wire", "reg"}:
                continue
            master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
            if not (master.startswith("sg13g2_") or master.startswith("RM_")):
                continue
            connections = {pin: net_name(net) for pin, net in CONNECTION.findall(body) if net}
            self.master[name] = master
            self.pins[name] = connections
            for pin, net in connections.items():
                if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def output(self, name, pin):
        return self.pins[name].get(pin)

    # Scan inputs and ports reached from a net through buffers and inverters
    def targets(self, net, polarity=0):
        found = []
        pending = [(net, polarity)]
        seen = set()
        while pending:
            net, polarity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append(("port", net, polarity))
            for name, pin in self.loads.get(net, []):
                if name == "assign":
                    pending.append((pin, polarity))
                    continue
                master = self.master[name]
                if SCAN_FLOP.match(master) and pin == "SCD":
                    found.append(("flop", name, polarity))
                elif BUFFER.match(master) and pin == "A":
                    pending.append((self.output(name, "X"), polarity))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((self.output(name, "Y"), polarity ^ 1))
        return found

    # The clock port that reaches a clock pin through buffers, inverters and gates
    def clock_root(self, net, depth=0):
        while net in self.aliases:
            net = self.aliases[net]
        if net in {"clk", "ring_clk"}:
            return net
        if depth > 64 or net not in self.driver:
            return None
        name, pin = self.driver[net]
        master = self.master[name]
        if BUFFER.match(master) or INVERTER.match(master):
            return self.clock_root(self.pins[name].get("A"), depth + 1)
        if CLOCK_GATE.match(master):
            return self.clock_root(self.pins[name].get("CLK"), depth + 1)
        return None


def trace(netlist, chain):
    """Length, polarity, clock and fault of one chain"""
    net = f"scan_in[{chain}]"
    length = 0
    polarity = 0
    clocks = set()
    visited = set()
    port = f"scan_out[{chain}]"
    while True:
        found = netlist.targets(net)
        flops = [item for item in found if item[0] == "flop"]
        ports = [item for item in found if item[0] == "port"]
        if len(flops) + len(ports) == 0:
            return length, polarity, clocks, f"ends after {length} flops at net {net}"
        if len(flops) + len(ports) > 1:
            names = ", ".join(item[1] for item in found)
            return length, polarity, clocks, f"forks after {length} flops at net {net} into {names}"
        kind, name, step = found[0]
        polarity ^= step
        if kind == "port":
            if name != port:
                return length, polarity, clocks, f"reaches {name} after {length} flops"
            return length, polarity, clocks, None
        if name in visited:
            return length, polarity, clocks, f"loops back to {name}"
        visited.add(name)
        length += 1
        clocks.add(netlist.clock_root(netlist.pins[name].get("CLK")) or "unknown")
        output = netlist.output(name, "Q")
        if output is None:
            output = netlist.output(name, "Q_N")
            polarity ^= 1
        if output is None:
            return length, polarity, clocks, f"flop {name} has no output net"
        net = output


def recorded_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] == "chain":
            continue
        if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
            raise ValueError(f"{path}:{number}: unreadable line: {line}")
        chains[int(fields[0])] = (fields[1], int(fields[2]))
    return chains


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", help="chain list recorded by the stitching")
    parser.add_argument("--bench", default="tests/cases/scan_shift_tb.sv")
    parser.add_argument("--models", help="argument file naming the cell and macro models")
    parser.add_argument("--defines", nargs="*", default=[])
    parser.add_argument("--out", required=True, help="folder for the argument file and log")
    parser.add_argument("--simulate", required=True,
                        help="simulator command line, which reads OUT/sim.f")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    faults = []

    # Chains from the netlist's connectivity
    start = time.time()
    netlist = Netlist(args.netlist)
    scan_flops = {name for name, master in netlist.master.items()
                  if SCAN_FLOP.match(master) and not name.startswith(SPARE_PREFIX)}
    plain_flops = sorted(name for name, master in netlist.master.items() if PLAIN_FLOP.match(master))
    if not scan_flops:
        faults.append(f"{args.netlist} holds no scan flops")
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")

    traced = {}
    on_chains = 0
    for chain in range(CHAINS):
        length, polarity, clocks, fault = trace(netlist, chain)
        on_chains += length
        traced[chain] = (length, polarity, clocks)
        clock_text = ",".join(sorted(clocks)) or "none"
        print(f"scan_shift: chain {chain} traced: {length} flops on {clock_text}"
              f"{', inverted' if polarity else ''}{', ' + fault if fault else ''}")
        if fault:
            faults.append(f"chain {chain} {fault}")
        if len(clocks) > 1 or "unknown" in clocks:
            faults.append(f"chain {chain} has flops on {clock_text}")
    if on_chains != len(scan_flops):
        faults.append(f"{len(scan_flops) - on_chains} of {len(scan_flops)} scan flops are on no chain")
    print(f"scan_shift: {len(netlist.master)} cells read and traced in {time.time() - start:.1f} s")

    # The recorded list must agree with the netlist
    expected = {chain: traced[chain][0] for chain in traced}
    if args.chains:
        if not Path(args.chains).is_file():
            faults.append(f"chain list {args.chains} missing")
        else:
            recorded = recorded_chains(args.chains)
            if sorted(recorded) != list(range(CHAINS)):
                faults.append(f"{args.chains} lists chains {sorted(recorded)}, not 0 to {CHAINS - 1}")
            for chain, (clock, length) in sorted(recorded.items()):
                if chain not in traced:
                    continue
                expected[chain] = length
                if length != traced[chain][0]:
                    faults.append(f"chain {chain} traces to {traced[chain][0]} flops, recorded {length}")
                if traced[chain][2] and traced[chain][2] != {clock}:
                    faults.append(f"chain {chain} is on {','.join(sorted(traced[chain][2]))}, recorded {clock}")

    # Shift through every chain, whatever the trace found
    if min(expected.values()) == 0:
        faults.append("a chain has no length to shift against")
        return report(faults)
    arguments = [f"-D{define}" for define in args.defines]
    if args.models:
        arguments += Path(args.models).read_text().split()
    arguments += [args.netlist, args.bench, f"+seed={args.seed}"]
    arguments += [f"+length{chain}={expected[chain]}" for chain in range(CHAINS)]
    arguments += [f"+invert{chain}={traced[chain][1]}" for chain in range(CHAINS)]
    (out / "sim.f").write_text("\n".join(arguments) + "\n")

    log = out / "sim.log"
    start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(args.simulate), stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = None
    seconds = time.time() - start
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("scan_shift:") and ("FAIL" in line or "passed" in line or "cycles" in line):
            print(line)
    print(f"scan_shift: simulation took {seconds:.0f} s, log {log}")

    if status is None:
        faults.append(f"simulation did not end within {args.timeout} s")
    elif status != 0:
        faults.append(f"simulator exited with {status}")
    verdict = re.findall(r"(?m)^scan_shift: (\d+) passed, (\d+) failed$", text)
    if not verdict:
        faults.append("simulation printed no verdict")
    elif verdict[-1] != (str(CHAINS), "0"):
        faults.append(f"simulation: {verdict[-1][0]} passed, {verdict[-1][1]} failed")
    return report(faults)


def report(faults):
    for fault in faults:
        print(f"scan_shift: FAIL {fault}")
    print(f"scan_shift: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
