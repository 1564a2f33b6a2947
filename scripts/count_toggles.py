#!/usr/bin/env python3
# ------------------------------------------------------------------
# count_toggles.py   toggles of each net in a dump window
# ------------------------------------------------------------------

import argparse
import os
import subprocess
import sys
import threading
import time
from pathlib import Path


class DumpError(Exception):
    pass


def read_header(stream, scope):
    """Signals of the wanted scope, as identifier code to a list of bit names."""
    signals = {}
    path = []
    while True:
        line = stream.readline()
        if not line:
            raise DumpError("the dump ends inside its header")
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == b"$scope":
            path.append(words[2].decode())
        elif keyword == b"$upscope":
            if not path:
                raise DumpError("$upscope outside every scope")
            path.pop()
        elif keyword == b"$var":
            # $var KIND WIDTH CODE NAME [RANGE] $end
            if words[-1] != b"$end" or len(words) < 6:
                raise DumpError(f"unparsed variable: {line.decode().strip()}")
            if ".".join(path) != scope:
                continue
            width = int(words[2])
            code = words[3]
            name = words[4].decode()
            if name.startswith("\\"):
                name = name[1:]
            if width == 1 and len(words) == 6:
                bits = [name]
            else:
                if len(words) != 7:
                    raise DumpError(f"unparsed variable: {line.decode().strip()}")
                left, right = range_of(words[5].decode(), width)
                step = 1 if left >= right else -1
                bits = [f"{name}[{index}]" for index in range(left, right - step, -step)]
            signals.setdefault(code, []).extend([bits])
        elif keyword == b"$enddefinitions":
            return signals


def range_of(text, width):
    """Left and right index of a range such as [63:0]."""
    if not (text.startswith("[") and text.endswith("]")):
        raise DumpError(f"unparsed range {text}")
    parts = text[1:-1].split(":")
    if len(parts) == 1:
        parts = parts * 2
    left, right = int(parts[0]), int(parts[1])
    if abs(left - right) + 1 != width:
        raise DumpError(f"range {text} does not match width {width}")
    return left, right


def count(stream, scope):
    signals = read_header(stream, scope)
    if not signals:
        raise DumpError(f"no signals under scope {scope}")
    width = {code: len(groups[0]) for code, groups in signals.items()}
    scalars = {code for code, bits in width.items() if bits == 1}

    # Scalar nets, which make up nearly every line, take the short path
    # with one state byte and two counters each.
    state = {}
    toggles = {code: [0] * bits for code, bits in width.items()}
    unknown = {code: [0] * bits for code, bits in width.items()}
    scalar_toggles = dict.fromkeys(scalars, 0)
    scalar_unknown = dict.fromkeys(scalars, 0)
    vectors = {}

    # A block of $dumpvars, $dumpon or $dumpoff values sets the state without
    # toggling it, and nothing counts while the dump is off.
    dumping = True
    counting = False
    window_open = None
    windows = []
    now = 0
    line_number = 0
    last = b"\n"
    known = (48, 49)

    for line in stream:
        line_number += 1
        last = line
        first = line[0]
        if first == 48 or first == 49 or first == 120 or first == 122:
            code = line[1:-1]
            old = state.get(code)
            state[code] = first
            if old != first and counting and old is not None and code in scalar_toggles:
                if old in known and first in known:
                    scalar_toggles[code] += 1
                else:
                    scalar_unknown[code] += 1
            continue
        if first == 98:
            parts = line[1:].split()
            if len(parts) != 2:
                raise DumpError(f"line {line_number}: unparsed vector change")
            new, code = parts
            if code not in width or code in scalars:
                continue
            old = vectors.get(code)
            bits = width[code]
            new = new.lower().rjust(bits, b"x" if new[:1] in (b"x", b"z") else b"0")
            vectors[code] = new
            if not counting or old is None or old == new:
                continue
            for index in range(bits):
                before = old[index]
                after = new[index]
                if before == after:
                    continue
                if before in known and after in known:
                    toggles[code][index] += 1
                else:
                    unknown[code][index] += 1
            continue
        if first == 35:
            try:
                now = int(line[1:])
            except ValueError:
                raise DumpError(f"line {line_number}: unparsed time {line.decode().strip()}") from None
            continue
        if first == 36:
            keyword = line.split()[0]
            if keyword == b"$dumpvars":
                counting = False
                if dumping:
                    window_open = now
            elif keyword == b"$dumpall":
                counting = False
            elif keyword == b"$dumpon":
                counting = False
                dumping = True
                window_open = now
            elif keyword == b"$dumpoff":
                counting = False
                if dumping and window_open is not None:
                    windows.append((window_open, now))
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
    if not windows:
        raise DumpError("the dump holds no window between $dumpon and $dumpoff")
    for code in scalars:
        toggles[code][0] = scalar_toggles[code]
        unknown[code][0] = scalar_unknown[code]
    return signals, toggles, unknown, windows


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
    """The simulation's exit and the bench's verdict and window lines."""
    status = process.wait()
    text = Path(args.log).read_text(errors="replace")
    problems = []
    if status != 0:
        problems.append(f"simulator exit {status}")
    if not any(line.startswith("dump window:") for line in text.splitlines()):
        problems.append("the bench printed no dump window")
    if "BENCH PASS" not in text.splitlines():
        problems.append("no BENCH PASS")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True, help="dump file, - for standard input, or the FIFO of --simulate")
    parser.add_argument("--scope", required=True, help="scope of the block, such as tmu_tb.dut")
    parser.add_argument("--out", required=True, help="table of toggles by net")
    parser.add_argument("--simulate", help="simulation command that writes its dump to --vcd")
    parser.add_argument("--log", help="output of the simulation")
    args = parser.parse_args()
    if args.simulate and not args.log:
        parser.error("--simulate needs --log")

    start = time.monotonic()
    process = None
    problems = []
    try:
        stream, process = open_dump(args)
        with stream:
            signals, toggles, unknown, windows = count(stream, args.scope)
    except (DumpError, OSError) as error:
        problems.append(f"{args.vcd}: {error}")
    if process:
        problems += check_run(args, process)
        Path(args.vcd).unlink(missing_ok=True)
    if problems:
        print(f"count_toggles: FAIL, {', '.join(problems)}" + (f", see {args.log}" if process else ""))
        return 1

    # Names that share an identifier code are one net, counted once
    total = sum(sum(counts) for counts in toggles.values())
    total_unknown = sum(sum(counts) for counts in unknown.values())
    nets = sum(len(counts) for counts in toggles.values())
    with open(args.out, "w") as table:
        table.write("# generated by scripts/count_toggles.py\n")
        for number, (begin, end) in enumerate(windows):
            table.write(f"# window {number} {begin} {end}\n")
        table.write("net\ttoggles\tunknown\n")
        for code, groups in signals.items():
            for bits in groups:
                for index, name in enumerate(bits):
                    table.write(f"{name}\t{toggles[code][index]}\t{unknown[code][index]}\n")
    span = sum(end - begin for begin, end in windows)
    print(f"count_toggles: {nets} nets, {total} toggles, {total_unknown} to or from x or z, "
          f"{len(windows)} window(s) of {span} time units, {time.monotonic() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
