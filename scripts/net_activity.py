#!/usr/bin/env python3
# ------------------------------------------------------------------
# net_activity.py   toggles, duty and watched cycles of each net
# ------------------------------------------------------------------

import argparse
import os
import subprocess
import sys
import threading
import time
from pathlib import Path

UNITS = {"s": 10**12, "ms": 10**9, "us": 10**6, "ns": 10**3, "ps": 1}
ZERO, ONE = 48, 49


class DumpError(Exception):
    pass


def range_bits(name, text, width):
    if not (text.startswith("[") and text.endswith("]")):
        raise DumpError(f"unparsed range {text}")
    parts = text[1:-1].split(":")
    if len(parts) == 1:
        parts = parts * 2
    left, right = int(parts[0]), int(parts[1])
    if abs(left - right) + 1 != width:
        raise DumpError(f"range {text} does not match width {width}")
    step = 1 if left >= right else -1
    return [f"{name}[{index}]" for index in range(left, right - step, -step)]


def read_header(stream, scope):
    """Bit names of each identifier code under the scope, and ps per time unit."""
    signals = {}
    path = []
    scale = None
    pending = None
    while True:
        line = stream.readline()
        if not line:
            raise DumpError("the dump ends inside its header")
        words = line.split()
        if pending is not None:
            pending += words
            if pending and pending[-1] == b"$end":
                scale, pending = parse_scale(pending[:-1]), None
            continue
        if not words:
            continue
        keyword = words[0]
        if keyword == b"$timescale":
            pending = words[1:]
            if pending and pending[-1] == b"$end":
                scale, pending = parse_scale(pending[:-1]), None
        elif keyword == b"$scope":
            path.append(words[2].decode())
        elif keyword == b"$upscope":
            if not path:
                raise DumpError("$upscope outside every scope")
            path.pop()
        elif keyword == b"$var":
            if words[-1] != b"$end" or len(words) not in (6, 7):
                raise DumpError(f"unparsed variable: {line.decode().strip()}")
            if ".".join(path) != scope:
                continue
            width = int(words[2])
            name = words[4].decode().lstrip("\\")
            if width == 1 and len(words) == 6:
                bits = [name]
            elif len(words) == 7:
                bits = range_bits(name, words[5].decode(), width)
            else:
                raise DumpError(f"unparsed variable: {line.decode().strip()}")
            known = signals.setdefault(words[3], [])
            if known and len(known[0]) != len(bits):
                raise DumpError(f"code {words[3].decode()} has two widths")
            known.append(bits)
        elif keyword == b"$enddefinitions":
            if scale is None:
                raise DumpError("the dump has no $timescale")
            return signals, scale


def parse_scale(words):
    text = b"".join(words).decode()
    digits = text.rstrip("munpfs")
    unit = text[len(digits):]
    if digits not in ("1", "10", "100") or unit not in UNITS:
        raise DumpError(f"unparsed timescale {text}")
    return int(digits) * UNITS[unit]


class Watch:
    """Register groups and SRAM pins whose cycles are counted."""

    def __init__(self, path, codes):
        self.registers = []
        self.srams = []
        actions = {}
        index_of = {}
        with open(path) as table:
            for number, line in enumerate(table, 1):
                if line.startswith("#"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4 or fields[0] not in ("register", "sram"):
                    raise DumpError(f"{path}:{number}: unparsed line")
                kind, name, role, net = fields
                if net not in codes:
                    raise DumpError(f"{path}:{number}: net {net} is not in the dump")
                code, bit = codes[net]
                if kind == "register":
                    if role not in ("clock", "data"):
                        raise DumpError(f"{path}:{number}: unknown role {role}")
                    key = (kind, name)
                    if key not in index_of:
                        index_of[key] = len(self.registers)
                        self.registers.append({"name": name, "flops": 0, "clock": -1, "data": -1,
                                               "clock_cycles": 0, "data_cycles": 0})
                    entry = self.registers[index_of[key]]
                    if role == "data":
                        entry["flops"] += 1
                    action = ("clock" if role == "clock" else "data", index_of[key])
                else:
                    if role not in ("clock", "enable", "write", "address"):
                        raise DumpError(f"{path}:{number}: unknown role {role}")
                    key = (kind, name)
                    if key not in index_of:
                        index_of[key] = len(self.srams)
                        self.srams.append({"name": name, "enable": None, "write": None, "edges": 0,
                                           "enabled": 0, "writes": 0, "address_enabled": 0,
                                           "address_disabled": 0, "pending": 0, "step": 0, "step_time": -1})
                    entry = self.srams[index_of[key]]
                    if role in ("enable", "write"):
                        entry[role] = (code, bit)
                    action = ("sram_" + role, index_of[key])
                actions.setdefault((code, bit), []).append(action)
        for entry in self.srams:
            if entry["enable"] is None or entry["write"] is None:
                raise DumpError(f"{path}: SRAM {entry['name']} lacks its enable or write net")
        self.actions = actions


def count(stream, scope, period_ps, watch_path):
    signals, scale = read_header(stream, scope)
    if not signals:
        raise DumpError(f"no signals under scope {scope}")

    # One record per bit: state, toggles, rises, unknown, high time, last change,
    # value before the current time step, time step of that value
    records = {code: [[None, 0, 0, 0, 0, 0, None, -1] for _ in groups[0]] for code, groups in signals.items()}
    scalars = {code: bits[0] for code, bits in records.items() if len(bits) == 1}
    codes = {}
    for code, groups in signals.items():
        for bits in groups:
            for index, name in enumerate(bits):
                codes[name] = (code, index)
    watch = Watch(watch_path, codes) if watch_path else None
    actions = {}
    if watch:
        for (code, bit), items in watch.actions.items():
            actions[id(records[code][bit])] = items

    counting = False
    dumping = True
    window_open = None
    windows = []
    now = 0
    cycle = 0
    period = period_ps / scale
    line_number = 0
    last = b"\n"

    def change(record, new):
        old = record[0]
        if old == new:
            return
        if record[7] != now:
            record[6] = old
            record[7] = now
        record[0] = new
        if not counting:
            record[5] = now
            return
        if old == ONE:
            record[4] += now - record[5]
        record[5] = now
        if (old == ZERO or old == ONE) and (new == ZERO or new == ONE):
            record[1] += 1
            if new == ONE:
                record[2] += 1
        elif old is not None:
            record[3] += 1
        items = actions.get(id(record)) if actions else None
        if items:
            watched(items, old, new)

    def watched(items, old, new):
        rise = old == ZERO and new == ONE
        known = (old == ZERO or old == ONE) and (new == ZERO or new == ONE)
        for role, index in items:
            if role == "data":
                entry = watch.registers[index]
                if known and entry["data"] != cycle:
                    entry["data"] = cycle
                    entry["data_cycles"] += 1
            elif role == "clock":
                entry = watch.registers[index]
                if rise and entry["clock"] != cycle:
                    entry["clock"] = cycle
                    entry["clock_cycles"] += 1
            elif role == "sram_clock" and rise:
                entry = watch.srams[index]
                settle(entry)
                entry["edges"] += 1
                enabled = value_before(entry["enable"]) == ONE
                if enabled:
                    entry["enabled"] += 1
                    if value_before(entry["write"]) == ONE:
                        entry["writes"] += 1
                entry["address_enabled" if enabled else "address_disabled"] += entry["pending"]
                entry["pending"] = 0
            elif role == "sram_address" and known:
                entry = watch.srams[index]
                settle(entry)
                entry["step"] += 1

    # An address change in the time step of a clock edge comes from that
    # edge and is sampled at the next one, whatever the order of the two in
    # the dump, so each step's changes join the pending count only after it.
    def settle(entry):
        if entry["step_time"] != now:
            entry["pending"] += entry["step"]
            entry["step"] = 0
            entry["step_time"] = now

    # The value a pin holds at an edge is the one from before the edge's time step
    def value_before(where):
        record = records[where[0]][where[1]]
        return record[6] if record[7] == now else record[0]

    for line in stream:
        line_number += 1
        last = line
        first = line[0]
        if first == 48 or first == 49 or first == 120 or first == 122 or first == 88 or first == 90:
            record = scalars.get(line[1:-1])
            if record is None:
                continue
            if first == 88 or first == 90:
                first += 32
            if record[0] != first:
                change(record, first)
            continue
        if first == 98 or first == 66:
            parts = line[1:].split()
            if len(parts) != 2:
                raise DumpError(f"line {line_number}: unparsed vector change")
            value, code = parts
            bits = records.get(code)
            if bits is None:
                continue
            value = value.lower()
            value = value.rjust(len(bits), b"x" if value[:1] in (b"x", b"z") else b"0")
            if len(value) != len(bits):
                raise DumpError(f"line {line_number}: vector of {len(value)} bits for {len(bits)}")
            for record, new in zip(bits, value):
                change(record, new)
            continue
        if first == 35:
            try:
                now = int(line[1:])
            except ValueError:
                raise DumpError(f"line {line_number}: unparsed time {line.decode().strip()}") from None
            if counting:
                cycle = int((now - window_open) // period)
            continue
        if first == 36:
            keyword = line.split()[0]
            if keyword in (b"$dumpvars", b"$dumpon"):
                counting = False
                dumping = True
                window_open = now
            elif keyword == b"$dumpall":
                counting = False
            elif keyword == b"$dumpoff":
                if dumping and window_open is not None:
                    windows.append((window_open, now))
                    for bits in records.values():
                        for record in bits:
                            if record[0] == ONE:
                                record[4] += now - record[5]
                counting = False
                dumping = False
                window_open = None
            elif keyword == b"$end":
                counting = dumping
            elif keyword == b"$comment":
                if not line.rstrip().endswith(b"$end"):
                    raise DumpError(f"line {line_number}: multi-line comment")
            else:
                raise DumpError(f"line {line_number}: unknown keyword {keyword.decode()}")
            continue
        if first in (82, 114, 83, 115) or not line.strip():
            continue
        raise DumpError(f"line {line_number}: unparsed {line[:60].decode(errors='replace').strip()}")

    if not last.endswith(b"\n"):
        raise DumpError(f"line {line_number} is cut short: the dump is truncated")
    if window_open is not None:
        raise DumpError(f"the window opened at {window_open} never closed: the dump is truncated")
    if len(windows) != 1:
        raise DumpError(f"the dump holds {len(windows)} windows between $dumpvars and $dumpoff, not one")
    return signals, records, windows[0], scale, watch


def open_dump(args):
    """The dump, or a FIFO that the simulation writes while it is read."""
    if not args.simulate:
        return (sys.stdin.buffer if args.vcd == "-" else open(args.vcd, "rb", buffering=1 << 22)), None
    fifo = Path(args.vcd)
    if fifo.exists() and not fifo.is_fifo():
        raise DumpError(f"{fifo} exists and is not a FIFO")
    fifo.unlink(missing_ok=True)
    os.mkfifo(fifo)
    with open(args.log, "w") as log:
        process = subprocess.Popen(args.simulate, shell=True, stdout=log, stderr=subprocess.STDOUT)
    opened = threading.Event()

    # A simulation that ends before it opens the FIFO would leave the reader
    # waiting for ever, so its end opens and closes the writing side once.
    def release():
        process.wait()
        if not opened.is_set():
            try:
                os.close(os.open(fifo, os.O_WRONLY | os.O_NONBLOCK))
            except OSError:
                pass

    threading.Thread(target=release, daemon=True).start()
    stream = open(fifo, "rb", buffering=1 << 22)
    opened.set()
    return stream, process


def check_run(args, process):
    status = process.wait()
    lines = Path(args.log).read_text(errors="replace").splitlines()
    problems = []
    if status != 0:
        problems.append(f"simulator exit {status}")
    windows = [line for line in lines if line.startswith("dump window:")]
    if len(windows) != 1:
        problems.append(f"the bench printed {len(windows)} dump window lines")
    else:
        print(f"net_activity: {windows[0]}")
    if args.verdict not in lines:
        problems.append(f"no {args.verdict}")
    return problems


def write_tables(args, signals, records, window, scale, watch):
    begin, end = window
    with open(args.out, "w") as table:
        table.write("# generated by scripts/net_activity.py\n")
        table.write(f"# window {begin * scale} {end * scale} ps\n")
        table.write("net\ttoggles\trises\tunknown\thigh_ps\n")
        for code, groups in signals.items():
            for bits in groups:
                for name, record in zip(bits, records[code]):
                    table.write(f"{name}\t{record[1]}\t{record[2]}\t{record[3]}\t{record[4] * scale}\n")
    if not watch:
        return
    cycles = round((end - begin) * scale / args.period_ps)
    with open(args.watch_out, "w") as table:
        table.write("# generated by scripts/net_activity.py\n")
        table.write(f"# cycles {cycles}\n")
        table.write("kind\tname\tflops\tclock_cycles\tdata_cycles\n")
        for entry in watch.registers:
            table.write(f"register\t{entry['name']}\t{entry['flops']}\t{entry['clock_cycles']}\t"
                        f"{entry['data_cycles']}\n")
        table.write("kind\tname\tedges\tenabled\twrites\taddress_enabled\taddress_disabled\n")
        for entry in watch.srams:
            table.write(f"sram\t{entry['name']}\t{entry['edges']}\t{entry['enabled']}\t{entry['writes']}\t"
                        f"{entry['address_enabled']}\t{entry['address_disabled'] + entry['pending'] + entry['step']}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True, help="dump file, - for standard input, or the FIFO of --simulate")
    parser.add_argument("--scope", required=True)
    parser.add_argument("--out", required=True, help="table of toggles, rises and high time by net")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--watch", help="register groups and SRAM pins to follow cycle by cycle")
    parser.add_argument("--watch-out")
    parser.add_argument("--simulate", help="simulation command that writes its dump to --vcd")
    parser.add_argument("--log")
    parser.add_argument("--verdict", default="BENCH PASS", help="line that a passing bench prints")
    args = parser.parse_args()
    if args.simulate and not args.log:
        parser.error("--simulate needs --log")
    if bool(args.watch) != bool(args.watch_out):
        parser.error("--watch and --watch-out go together")
    args.period_ps = round(args.period_ns * 1000)

    start = time.monotonic()
    process = None
    problems = []
    result = None
    try:
        stream, process = open_dump(args)
        with stream:
            result = count(stream, args.scope, args.period_ps, args.watch)
    except (DumpError, OSError, ValueError) as error:
        problems.append(f"{args.vcd}: {error}")
    if process:
        if problems:
            process.kill()
        problems += check_run(args, process)
        Path(args.vcd).unlink(missing_ok=True)
    if problems:
        print(f"net_activity: FAIL, {', '.join(problems)}" + (f", see {args.log}" if process else ""))
        return 1

    signals, records, window, scale, watch = result
    write_tables(args, signals, records, window, scale, watch)
    toggles = sum(record[1] for bits in records.values() for record in bits)
    unknown = sum(record[3] for bits in records.values() for record in bits)
    nets = sum(len(bits) for bits in records.values())
    span = (window[1] - window[0]) * scale
    print(f"net_activity: {nets} nets, {toggles} toggles, {unknown} to or from x or z, window {span} ps "
          f"({span / args.period_ps:.2f} cycles), {time.monotonic() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
