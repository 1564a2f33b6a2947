#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_views.py   abstract and timing models against the block
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

DIE_UM = (2463.36, 1553.58)
PIN_LAYER = "Metal4"
SUPPLY_LAYER = "TopMetal1"
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FREE = ["TopMetal2"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# A model may be at most this much more optimistic than the block
OPTIMISM_NS = 0.030

failures = 0


def report(ok, name, detail):
    global failures
    if not ok:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")


# ------------------------------------------------------------------
# Pin order from the pin script
# ------------------------------------------------------------------

def expand(group):
    ports = []
    for item in group.split():
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", item)
        if match:
            bus, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            ports += [f"{bus}[{bit}]" for bit in range(first, last + step, step)]
        else:
            ports.append(item)
    return ports


def edge_order(text, edge):
    body = re.search(r"set %s_edge \{(.*?)\n\}" % edge, text, re.S)
    if not body:
        raise SystemExit(f"check_views: no {edge} edge in the pin script")
    ports = []
    for line in body.group(1).splitlines():
        match = re.match(r"\s*\w+\s+\{(.*)\}\s*$", line)
        if match:
            ports += expand(match.group(1))
        elif line.strip():
            raise SystemExit(f"check_views: unparsed pin script line: {line.strip()}")
    return ports


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    section = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            section = "pin"
            pins[pin] = {"use": None, "rects": []}
        elif key == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif key == "OBS":
            section = "obs"
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            try:
                box = tuple(float(word) for word in words[1:5])
            except ValueError:
                raise SystemExit(f"check_views: unparsed RECT at {path}:{number}")
            if section == "pin":
                pins[pin]["rects"].append((layer, box))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(box)
        elif key == "END" and len(words) > 1 and words[1] == pin:
            section = None
    return size, pins, obstructions


def region(boxes):
    import klayout.db as db
    shapes = db.Region()
    for box in boxes:
        shapes.insert(db.Box(*(round(value * 1000) for value in box)))
    shapes.merge()
    return shapes


def covered_fraction(boxes, area):
    frame = region([area])
    return (region(boxes) & frame).area() / frame.area()


def edge_depth(box, size):
    return min(box[2], size[0] - box[0], box[3], size[1] - box[1])


def touches_edge(piece, size):
    box = piece.bbox()
    return min(box.left, box.bottom, round(size[0] * 1000) - box.right, round(size[1] * 1000) - box.top) <= 0


def check_lef(path, pin_script):
    size, pins, obstructions = read_lef(path)
    report(size is not None and all(abs(a - b) < 0.005 for a, b in zip(size, DIE_UM)),
           "outline", f"{size} against {DIE_UM}")
    if size is None:
        return

    text = Path(pin_script).read_text()
    for edge, level in (("south", 0.0), ("north", DIE_UM[1])):
        order = edge_order(text, edge)
        missing = [name for name in order if name not in pins]
        report(not missing, f"{edge} pins present", f"{len(order) - len(missing)} of {len(order)}"
               + (f", missing {missing[:4]}" if missing else ""))
        placed = []
        wrong = []
        for name in order:
            if name not in pins:
                continue
            rects = pins[name]["rects"]
            layers = {layer for layer, _ in rects}
            on_edge = all(abs(box[1] - level) < 0.005 or abs(box[3] - level) < 0.005 for _, box in rects)
            if layers != {PIN_LAYER} or not on_edge:
                wrong.append(name)
            placed.append((min(box[0] for _, box in rects), name))
        report(not wrong, f"{edge} edge and layer",
               f"every pin on {PIN_LAYER} at y = {level}" if not wrong else f"{len(wrong)} off, first {wrong[:4]}")
        ranked = [name for _, name in sorted(placed)]
        present = [name for name in order if name in pins]
        first = next((index for index, (a, b) in enumerate(zip(ranked, present)) if a != b), None)
        report(first is None, f"{edge} pin order",
               "west to east as the pin script" if first is None
               else f"position {first}: {ranked[first]} where {present[first]} belongs")

    signal = [name for name, pin in pins.items() if pin["use"] not in SUPPLIES.values()]
    listed = set(edge_order(text, "south")) | set(edge_order(text, "north"))
    extra = sorted(set(signal) - listed)
    report(not extra, "no other signal pins", f"{len(signal)} signal pins" + (f", unlisted {extra[:4]}" if extra else ""))

    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        straps = [box for layer, box in pin["rects"] if layer == SUPPLY_LAYER] if pin else []
        others = [layer for layer, _ in pin["rects"] if layer != SUPPLY_LAYER] if pin else ["missing"]
        pitch = ""
        if len(straps) > 1:
            centres = sorted((box[0] + box[2]) / 2 for box in straps)
            steps = [round(b - a, 3) for a, b in zip(centres, centres[1:])]
            pitch = f", pitch {min(steps)} to {max(steps)} um"
        report(pin is not None and pin["use"] == use and straps and not others,
               f"supply {name}", f"{len(straps)} {SUPPLY_LAYER} straps{pitch}")

    # Obstructions close the die inside a band as deep as the signal pins,
    # and leave each pin free at the die edge over at least half its shape.
    signal_shapes = [(name, layer, box) for name in signal for layer, box in pins[name]["rects"]]
    band = max((edge_depth(box, size) for _, _, box in signal_shapes), default=0.0)
    inner = (band, band, size[0] - band, size[1] - band)
    blocked = []
    least = 1.0
    for name, layer, box in signal_shapes:
        free = region([box]) - region(obstructions.get(layer, []))
        fraction = free.area() / region([box]).area()
        reachable = any(touches_edge(piece, size) for piece in free.each())
        least = min(least, fraction)
        if fraction < 0.5 or not reachable:
            blocked.append(name)
    report(not blocked, "pin access",
           f"every signal pin free at the edge, at least {least:.0%} of its shape" if not blocked
           else f"{len(blocked)} pins covered, first {blocked[:4]}")

    for layer in OBSTRUCTED:
        boxes = obstructions.get(layer, [])
        if layer == SUPPLY_LAYER:
            straps = [box for name in SUPPLIES for pin_layer, box in pins.get(name, {"rects": []})["rects"]
                      if pin_layer == layer]
            fraction = covered_fraction(boxes + straps, inner) if straps else 0.0
            report(bool(straps), f"obstruction {layer}",
                   f"straps and shapes cover {fraction:.1%} inside the {band:g} um pin band")
            continue
        fraction = covered_fraction(boxes, inner) if boxes else 0.0
        report(fraction > 0.9999, f"obstruction {layer}", f"{fraction:.2%} inside the {band:g} um pin band")
    for layer in FREE:
        used = obstructions.get(layer, []) + [box for pin in pins.values() for pin_layer, box in pin["rects"]
                                              if pin_layer == layer]
        report(not used, f"{layer} free", f"{len(used)} shapes")


# ------------------------------------------------------------------
# Timing models against the block
# ------------------------------------------------------------------

def read_figures(path):
    slack = {}
    clocks = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "slack" and len(words) == 5:
            slack.setdefault(words[1], {})[words[2]] = (words[3], words[4])
        elif words[0] == "clock" and len(words) == 6:
            clocks[words[1]] = [float(word) for word in words[2:]]
        elif not (words[0] == "reference" and len(words) == 4):
            raise SystemExit(f"check_views: unparsed line in {path}: {line}")
    if not slack or sorted(clocks) != ["clk", "ring_clk"]:
        raise SystemExit(f"check_views: no slack or clock figures in {path}")
    return slack, clocks


# ------------------------------------------------------------------
# Clock arcs of a model
# ------------------------------------------------------------------

def group_body(text, name):
    match = re.search(r"\b%s\s*\{" % re.escape(name), text)
    if not match:
        return None
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[match.end():index]
    raise SystemExit(f"check_views: unbalanced group {name}")


def numbers(text):
    return [float(word) for word in re.sub(r'[\\"\s]', "", text).split(",") if word]


def clock_arcs(path, clock):
    text = Path(path).read_text()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r"index_1\s*\(([^)]*)\)", body)
        if index:
            templates[name] = numbers(index.group(1))
    pin = group_body(text, 'pin("%s")' % clock)
    if pin is None:
        raise SystemExit(f"check_views: {path} has no pin {clock}")
    arcs = {}
    for timing in re.split(r"\btiming\s*\(\s*\)", pin)[1:]:
        kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
        kind = kind.group(1) if kind else ""
        if kind == "minimum_period":
            values = re.search(r"rise_constraint\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(([^)]*)\)", timing)
            arcs[kind] = numbers(values.group(1))[0]
        elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
            table = re.search(r"cell_rise\s*\((\w+)\)\s*\{\s*values\s*\(([^)]*)\)", timing)
            arcs[kind] = (templates[table.group(1)], numbers(table.group(2)))
    missing = {"minimum_period", "min_clock_tree_path", "max_clock_tree_path"} - set(arcs)
    if missing:
        raise SystemExit(f"check_views: {path} pin {clock} has no {', '.join(sorted(missing))}")
    return arcs


def lookup(table, slew):
    index, values = table
    if len(index) != len(values):
        raise SystemExit("check_views: clock tree table and its template differ in length")
    for position in range(1, len(index)):
        if slew <= index[position] or position == len(index) - 1:
            low, high = index[position - 1], index[position]
            share = (slew - low) / (high - low)
            return values[position - 1] + share * (values[position] - values[position - 1])


# ------------------------------------------------------------------
# Timing models against the block
# ------------------------------------------------------------------

def check_timing(folder, models, modes, corners):
    print(f"{'mode':<5} {'corner':<6} {'group':<14} {'check':<6} {'block':>9} {'model':>9} {'optimism':>9}  worst port")
    worst = {}

    def compare(mode, corner, group, check, flat, seen, optimism, where=""):
        print(f"{mode:<5} {corner:<6} {group:<14} {check:<6} {flat:9.4f} {seen:9.4f} {optimism:+9.4f}  {where}")
        key = f"{mode} {corner} {check}"
        worst[key] = max(worst.get(key, optimism), optimism)
        if optimism > OPTIMISM_NS:
            report(False, f"{mode} {corner} {group} {check}",
                   f"model {optimism * 1000:.0f} ps more optimistic than the block{' at ' + where if where else ''}")

    for mode in modes:
        for corner in corners:
            block, block_clocks = read_figures(Path(folder) / f"block_{mode}_{corner}.tsv")
            model, model_clocks = read_figures(Path(folder) / f"model_{mode}_{corner}.tsv")
            for group, ports in block.items():
                for index, check in enumerate(("setup", "hold")):
                    # Group row: worst slack of each side, and the port
                    # whose model is the most optimistic
                    flats, seens, optimism, where = [], [], None, ""
                    for port, figures in ports.items():
                        flat = figures[index]
                        seen = model.get(group, {}).get(port, ("missing", "missing"))[index]
                        if flat == "none" and seen == "none":
                            continue
                        if "none" in (flat, seen) or "missing" in (flat, seen):
                            report(False, f"{mode} {corner} {group} {check}", f"{port}: block {flat}, model {seen}")
                            continue
                        flats.append(float(flat))
                        seens.append(float(seen))
                        if optimism is None or float(seen) - float(flat) > optimism:
                            optimism, where = float(seen) - float(flat), port
                    extra = set(model.get(group, {})) - set(ports)
                    if extra:
                        report(False, f"{mode} {corner} {group}", f"model ports the block lacks: {sorted(extra)[:4]}")
                    if optimism is not None:
                        compare(mode, corner, group, check, min(flats), min(seens), optimism, where)

            # The period row compares slack at the mode's period, the
            # arrival rows the spread of the register clock arrivals, which
            # the model must not state narrower than the block has it.
            library = Path(models) / (f"tmu_{corner}.lib" if mode == "func" else f"tmu_{mode}_{corner}.lib")
            for clock in ("clk", "ring_clk"):
                period, needed, early, late = block_clocks[clock]
                wrapper_period, pin_early, pin_late, slew = model_clocks[clock]
                if abs(period - wrapper_period) > 1e-6:
                    report(False, f"{mode} {corner} {clock} period",
                           f"block timed at {period} ns, wrapper at {wrapper_period} ns")
                    continue
                arcs = clock_arcs(library, clock)
                compare(mode, corner, clock, "period", period - needed, period - arcs["minimum_period"],
                        needed - arcs["minimum_period"])
                model_early = pin_early + lookup(arcs["min_clock_tree_path"], slew)
                model_late = pin_late + lookup(arcs["max_clock_tree_path"], slew)
                compare(mode, corner, clock, "early", early, model_early, model_early - early)
                compare(mode, corner, clock, "late", late, model_late, late - model_late)
    for key, optimism in worst.items():
        report(optimism <= OPTIMISM_NS, f"{key} models", f"worst optimism {optimism * 1000:+.0f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", default=str(ROOT / "flow" / "tmu" / "pins.tcl"))
    parser.add_argument("--timing", help="folder of block_MODE_CORNER.tsv and model_MODE_CORNER.tsv")
    parser.add_argument("--models", help="folder of the timing models")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    arguments = parser.parse_args()

    if not Path(arguments.lef).is_file():
        report(False, "abstract", f"{arguments.lef} missing")
    else:
        check_lef(arguments.lef, arguments.pins)
    if arguments.timing:
        if not arguments.models:
            parser.error("--timing needs --models")
        check_timing(arguments.timing, arguments.models, arguments.modes, arguments.corners)

    print(f"check_views: {'FAIL' if failures else 'PASS'}, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
