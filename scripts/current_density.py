#!/usr/bin/env python3
# ------------------------------------------------------------------
# current_density.py   supply grid currents against the LEF's DC limits
# ------------------------------------------------------------------

import argparse
import bisect
import csv
import math
import re
import sys
from pathlib import Path

# Columns of the solver's current file: each row joins two nodes, given by
# layer and location in um, and carries a current in amperes.
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class Fault(Exception):
    pass


# ------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------

def read_lef(path):
    """Layers in order with type, width and DC limit (mA per um or per cut)."""
    text = Path(path).read_text()
    text = re.sub(r"#[^\n]*", "", text)
    layers = {}
    order = []
    for match in re.finditer(r"(?ms)^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind or kind.group(1) not in {"ROUTING", "CUT"}:
            continue
        width = re.search(r"(?m)^\s*WIDTH\s+([0-9.]+)\s*;", body)
        layer = {"name": name, "type": kind.group(1), "width": float(width.group(1)) if width else None,
                 "limit": None, "table": None}
        statements = re.findall(r"DCCURRENTDENSITY\s+([^;]*);((?:\s*(?:WIDTH|CUTAREA|TABLEENTRIES)[^;]*;)*)", body)
        for head, rest in statements:
            words = head.split()
            if not words or words[0] != "AVERAGE":
                raise Fault(f"{path}: {name}: unread DCCURRENTDENSITY {head.strip()}")
            if len(words) == 2:
                layer["limit"] = float(words[1])
            elif len(words) == 1:
                keys = re.search(r"(WIDTH|CUTAREA)\s+([^;]*);", rest)
                values = re.search(r"TABLEENTRIES\s+([^;]*);", rest)
                if not keys or not values:
                    raise Fault(f"{path}: {name}: DCCURRENTDENSITY table without its entries")
                points = [float(value) for value in keys.group(2).split()]
                limits = [float(value) for value in values.group(1).split()]
                if len(points) != len(limits):
                    raise Fault(f"{path}: {name}: DCCURRENTDENSITY table of unequal lengths")
                layer["table"] = (keys.group(1), points, limits)
            else:
                raise Fault(f"{path}: {name}: unread DCCURRENTDENSITY {head.strip()}")
        layers[name] = layer
        order.append(name)
    if not layers:
        raise Fault(f"{path}: no routing or cut layer found")
    return layers, order


def limit_of(layer, size):
    """The limit in mA per um of width, or per cut, at a width or cut area"""
    if layer["limit"] is not None:
        return layer["limit"]
    if layer["table"] is None:
        raise Fault(f"layer {layer['name']} has no DCCURRENTDENSITY")
    _, points, limits = layer["table"]
    # A table holds from each listed width or area up to the next
    chosen = limits[0]
    for point, value in zip(points, limits):
        if size >= point:
            chosen = value
    return chosen


# ------------------------------------------------------------------
# Supply wiring of the layout
# ------------------------------------------------------------------

def read_def(path, nets):
    """Special wires as (layer, box in um) and vias as (x, y, via) of each net"""
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise Fault(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    vias = {}
    section = re.search(r"(?ms)^VIAS\s+\d+\s*;(.*?)^END VIAS", text)
    for statement in (section.group(1).split(";") if section else []):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", statement)
        cutsize = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", statement)
        spacing = re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", statement)
        enclosure = re.search(r"\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
        if layers and cutsize:
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            gap_x, gap_y = (int(spacing.group(1)), int(spacing.group(2))) if spacing else (0, 0)
            margin = max(int(value) for value in enclosure.groups()) if enclosure else 0
            width = columns * int(cutsize.group(1)) + (columns - 1) * gap_x + 2 * margin
            height = rows * int(cutsize.group(2)) + (rows - 1) * gap_y + 2 * margin
            vias[name] = {"bottom": layers.group(1), "cut": layers.group(2), "top": layers.group(3),
                          "cuts": rows * columns,
                          "area": int(cutsize.group(1)) * int(cutsize.group(2)) / scale / scale,
                          "half": (width / 2 / scale, height / 2 / scale)}
        else:
            raise Fault(f"{path}: via {name} is not a generated array, which is not read")

    wires = {net: [] for net in nets}
    placed = {net: [] for net in nets}
    section = re.search(r"(?ms)^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text)
    if not section:
        raise Fault(f"{path}: no SPECIALNETS")
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        if name not in wires:
            continue
        for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\b|\bNEW\b", statement)[1:]:
            part = part.strip()
            words = part.split()
            if not words:
                continue
            layer = words[0]
            width = float(words[1]) / scale if len(words) > 1 and re.fullmatch(r"\d+", words[1]) else 0.0
            points = []
            last = [None, None]
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                x = last[0] if x == "*" else float(x) / scale
                y = last[1] if y == "*" else float(y) / scale
                last = [x, y]
                points.append((x, y))
            via = re.search(r"\)\s*(\S+)\s*$", part)
            if len(points) >= 2:
                half = width / 2
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    wires[name].append((layer, (min(x0, x1) - half, min(y0, y1) - half,
                                                max(x0, x1) + half, max(y0, y1) + half), width))
            if via and via.group(1) != ")" and points and not via.group(1).startswith("+"):
                placed[name].append((points[-1][0], points[-1][1], via.group(1)))
    return wires, placed, vias


# ------------------------------------------------------------------
# Macro supply pins
# ------------------------------------------------------------------

def read_macro_lef(path):
    """Size and supply pin shapes (use, layer, box) of each macro in a LEF"""
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    macros = {}
    for match in re.finditer(r"(?ms)^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text):
        name, body = match.group(1), match.group(2)
        size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body)
        if not size:
            raise Fault(f"{path}: macro {name} has no SIZE")
        shapes = []
        for pin in re.finditer(r"(?ms)^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body):
            use = re.search(r"\bUSE\s+(\w+)\s*;", pin.group(2))
            if not use or use.group(1) not in {"POWER", "GROUND"}:
                continue
            layer = None
            for statement in pin.group(2).split(";"):
                words = statement.split()
                if "LAYER" in words[:-1]:
                    layer = words[words.index("LAYER") + 1]
                elif len(words) == 5 and words[0] == "RECT":
                    shapes.append((use.group(1), layer, tuple(float(value) for value in words[1:])))
        macros[name] = ((float(size.group(1)), float(size.group(2))), shapes)
    return macros


def place_box(box, size, origin, orient):
    """A macro's box in the layout, for the orientations that DEF names"""
    (width, height), (x, y) = size, origin
    x0, y0, x1, y1 = box
    if orient == "N":
        corners = [(x + x0, y + y0), (x + x1, y + y1)]
    elif orient == "S":
        corners = [(x + width - x0, y + height - y0), (x + width - x1, y + height - y1)]
    elif orient == "FN":
        corners = [(x + width - x0, y + y0), (x + width - x1, y + y1)]
    elif orient == "FS":
        corners = [(x + x0, y + height - y0), (x + x1, y + height - y1)]
    elif orient == "W":
        corners = [(x + height - y0, y + x0), (x + height - y1, y + x1)]
    elif orient == "E":
        corners = [(x + y0, y + width - x0), (x + y1, y + width - x1)]
    else:
        raise Fault(f"orientation {orient} is not read")
    (a, b), (c, d) = corners
    return (min(a, c), min(b, d), max(a, c), max(b, d))


def placed_components(path, masters):
    """Name, master, origin in um and orientation of each component of MASTERS"""
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text).group(1))
    section = re.search(r"(?ms)^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text)
    if not section:
        raise Fault(f"{path}: no COMPONENTS")
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in masters:
            continue
        placement = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\w+)", statement)
        if not placement:
            raise Fault(f"{path}: {words[1]} is not placed")
        origin = (float(placement.group(1)) / scale, float(placement.group(2)) / scale)
        yield words[1], words[2], origin, placement.group(3)


def read_macro_pins(path, lef_paths, power, ground):
    """Supply pin shapes of the placed macros as (layer, box, None) of each net"""
    masters = {}
    for lef in lef_paths:
        masters.update(read_macro_lef(lef))
    pins = {power: [], ground: []}
    for _, master, origin, orient in placed_components(path, masters):
        size, shapes = masters[master]
        for use, layer, box in shapes:
            net = power if use == "POWER" else ground
            pins[net].append((layer, place_box(box, size, origin, orient), None))
    return pins


# ------------------------------------------------------------------
# Current files
# ------------------------------------------------------------------

def read_currents(path):
    if not Path(path).is_file():
        raise Fault(f"{path} missing")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            raise Fault(f"{path} is empty")
        header = [column.strip() for column in header]
        if header != COLUMNS:
            raise Fault(f"{path}: columns {header}, expected {COLUMNS}")
        for number, row in enumerate(reader, 2):
            if not row or not "".join(row).strip():
                continue
            if len(row) != len(COLUMNS):
                raise Fault(f"{path}:{number}: {len(row)} fields, expected {len(COLUMNS)}")
            try:
                rows.append((row[0].strip(), float(row[1]), float(row[2]),
                             row[3].strip(), float(row[4]), float(row[5]), float(row[6])))
            except ValueError:
                raise Fault(f"{path}:{number}: unreadable row: {','.join(row)}")
            if not all(math.isfinite(value) for value in rows[-1][1:3] + rows[-1][4:]):
                raise Fault(f"{path}:{number}: a value is not finite")
    if not rows:
        raise Fault(f"{path} holds no segment")
    return rows


# ------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------

class ShapeIndex:
    """Wires of one net in square bins, for a quick search by point"""

    def __init__(self, wires, size=20.0):
        self.size = size
        self.bins = {}
        for layer, box, width in wires:
            for column in range(int(box[0] // size), int(box[2] // size) + 1):
                for row in range(int(box[1] // size), int(box[3] // size) + 1):
                    self.bins.setdefault((layer, column, row), []).append((box, width))

    def near(self, layer, x, y):
        return self.bins.get((layer, int(x // self.size), int(y // self.size)), [])


def inside(box, x, y, slack=1e-3):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


# ------------------------------------------------------------------
# Rail cross-sections
# ------------------------------------------------------------------

RAIL_LAYER = "Metal1"
ROW_HEIGHT = 3.78


def rail_of(centres, y0, y1):
    """Height of the rail row whose half row holds both ends, or None"""
    middle = (y0 + y1) / 2
    position = bisect.bisect_left(centres, middle)
    best = None
    for index in (position - 1, position):
        if 0 <= index < len(centres) and abs(centres[index] - middle) <= ROW_HEIGHT / 2:
            if best is None or abs(centres[index] - middle) < abs(centres[best] - middle):
                best = index
    if best is None or max(abs(y0 - centres[best]), abs(y1 - centres[best])) > ROW_HEIGHT / 2:
        return None
    return best


def rail_profiles(rows, rails):
    """The current across a vertical cut of each rail, at every x

    The solver splits a rail where a cell's supply pin overlaps it and
    passes that part of the current through the pin's own resistors, whose
    ends can lie beside the rail. The metal at such a cut is still the
    whole rail, so every Metal1 segment inside the rail's half row is summed
    at each x that it spans, and the sum is judged at the rail's width.
    Returns the rails in order, their profiles, their upright segments and
    the rows that they took."""
    rails = sorted(rails)
    centres = sorted({y for y, _, _, _ in rails})
    pieces = {}
    for index, (y, x_min, x_max, _) in enumerate(rails):
        pieces.setdefault(y, []).append((x_min, x_max, index))
    segments = {}
    upright = {}
    taken = set()
    for number, (layer0, x0, y0, layer1, x1, y1, amperes) in enumerate(rows):
        if layer0 != RAIL_LAYER or layer1 != RAIL_LAYER:
            continue
        row = rail_of(centres, y0, y1)
        if row is None:
            continue
        low, high = min(x0, x1), max(x0, x1)
        owners = [index for x_min, x_max, index in pieces[centres[row]]
                  if x_min <= low and high <= x_max]
        if not owners:
            continue
        # A segment that spans no x joins two nodes of one pin above the
        # same point of the rail, and is judged alone at the rail's width.
        if low == high:
            upright.setdefault(owners[0], []).append((number, abs(amperes) * 1e3))
        else:
            segments.setdefault(owners[0], []).append((low, high, abs(amperes) * 1e3))
        taken.add(number)

    profiles = {}
    for index, items in segments.items():
        edges = sorted({x for low, high, _ in items for x in (low, high)})
        flow = [0.0] * (len(edges) - 1)
        for low, high, current in items:
            for slot in range(bisect.bisect_left(edges, low), bisect.bisect_left(edges, high)):
                flow[slot] += current
        profiles[index] = (edges, flow)
    return rails, profiles, upright, taken


# ------------------------------------------------------------------
# Net rail current
# ------------------------------------------------------------------

def read_cell_pins(paths, net):
    """Size and Metal1 shapes of the supply pin of each standard cell"""
    cells = {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"(?ms)^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text):
            name, body = match.group(1), match.group(2)
            size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body)
            pin = re.search(rf"(?ms)^\s*PIN\s+{net}\s*$(.*?)^\s*END\s+{net}\s*$", body)
            if not size or not pin:
                continue
            shapes = []
            layer = None
            for statement in pin.group(1).split(";"):
                words = statement.split()
                if "LAYER" in words[:-1]:
                    layer = words[words.index("LAYER") + 1]
                elif len(words) == 5 and words[0] == "RECT" and layer == RAIL_LAYER:
                    shapes.append(tuple(float(value) for value in words[1:]))
            if shapes:
                cells[name] = ((float(size.group(1)), float(size.group(2))), shapes)
    if not cells:
        raise Fault(f"no cell with a {RAIL_LAYER} {net} pin in {', '.join(paths)}")
    return cells


def read_power_table(path):
    """Total power in watts of each instance, from the sign-off power table"""
    if not Path(path).is_file():
        raise Fault(f"{path} missing")
    powers = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if "instance" not in header or "total_w" not in header:
            raise Fault(f"{path}: no instance and total_w columns")
        name, total = header.index("instance"), header.index("total_w")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                powers[fields[name].replace("\\", "")] = float(fields[total])
            except (IndexError, ValueError):
                raise Fault(f"{path}:{number}: unreadable row")
    return powers


def rail_loads(path, cells, powers):
    """Each cell's power as (rail height, first and last finger, watts)"""
    loads = []
    for name, master, origin, orient in placed_components(path, cells):
        power = powers.get(name.replace("\\", ""))
        if power is None:
            raise Fault(f"cell {name} has no row in the power table")
        size, shapes = cells[master]
        boxes = [place_box(box, size, origin, orient) for box in shapes]
        rail = max(boxes, key=lambda box: box[2] - box[0])
        # The cell draws through the fingers that its pin sends down from the rail
        fingers = [(box[0] + box[2]) / 2 for box in boxes if box is not rail] or [(rail[0] + rail[2]) / 2]
        loads.append(((rail[1] + rail[3]) / 2, min(fingers), max(fingers), power))
    return loads


def rail_net_flow(rows, rails, loads):
    """The net current along each rail, from its stacks and its cells

    The solver joins the shapes of a cell's supply pin through a node of
    the pin, and the current file leaves those links out. Where such a pin
    spans a cut, part of the rail's current runs in the links and the cut
    sum misses it. The net current across a cut is what the stacks west of
    it feed less what the cells west of it draw, whatever path the solver
    took. A cell whose fingers span the cut is counted on either side, and
    the larger figure is kept. Powers become currents at the voltage that
    balances the net's stacks against its cells; a rail piece that does
    not then balance is a fault. Returns the peak of each piece as
    (index, x, mA), the voltage and the faults."""
    rails = sorted(rails)
    centres = sorted({y for y, _, _, _ in rails})

    pieces = {}
    for index, (y, x_min, x_max, _) in enumerate(rails):
        pieces.setdefault(y, []).append((x_min, x_max, index))

    def piece_of(y, x):
        row = rail_of(centres, y, y)
        if row is None:
            return None
        for x_min, x_max, index in pieces[centres[row]]:
            if x_min <= x <= x_max:
                return index
        return None

    faults = []
    stacks = {}
    for layer0, x0, y0, layer1, x1, y1, amperes in rows:
        if {layer0, layer1} != {RAIL_LAYER, "Metal2"}:
            continue
        x, y = (x0, y0) if layer0 == RAIL_LAYER else (x1, y1)
        index = piece_of(y, x)
        if index is None:
            faults.append(f"stack at ({x:g}, {y:g}) lies on no rail")
            continue
        stacks.setdefault(index, []).append((x, abs(amperes) * 1e3))
    drawn = {}
    for y, west, east, watts in loads:
        index = piece_of(y, (west + east) / 2)
        if index is not None:
            drawn.setdefault(index, []).append((west, east, watts))
        elif watts > 0.0:
            faults.append(f"a cell at ({west:g}, {y:g}) draws power from no rail")

    fed = sum(current for items in stacks.values() for _, current in items)
    power = sum(watts for items in drawn.values() for _, _, watts in items)
    if fed <= 0.0 or power <= 0.0:
        return [], 0.0, faults + ["no stack current or no cell power on the rails"]
    volts = power / fed * 1e3

    peaks = []
    for index in sorted(set(stacks) | set(drawn)):
        feeds = stacks.get(index, [])
        cells = [(west, east, watts / volts * 1e3) for west, east, watts in drawn.get(index, [])]
        balance = sum(current for _, current in feeds) - sum(current for _, _, current in cells)
        total = sum(current for _, current in feeds)
        if abs(balance) > 5e-4 + 0.001 * total:
            y = rails[index][0]
            faults.append(f"rail at y {y:g} from x {rails[index][1]:g}: stacks feed {total:.4f} mA, "
                          f"its cells draw {total - balance:.4f} mA")
            continue
        best = (0.0, rails[index][1])
        # Each cell drawn at its first finger, then at its last
        for side in (0, 1):
            events = sorted([(x, current) for x, current in feeds]
                            + [((west, east)[side], -current) for west, east, current in cells])
            flow = 0.0
            for x, current in events:
                flow += current
                if abs(flow) > best[0]:
                    best = (abs(flow), x)
        peaks.append((index, best[1], best[0]))
    return peaks, volts, faults


def main():
    parser = argparse.ArgumentParser(description="Supply grid current density against the technology LEF")
    parser.add_argument("currents", nargs="+", help="NET.current.csv files")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the analysed layout")
    parser.add_argument("--report", help="table of the worst segments")
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--via-reach", type=float, default=5.0,
                        help="largest distance in um from a via node to its array's edge")
    parser.add_argument("--share", type=float, default=1.0,
                        help="largest allowed share of each DC limit")
    parser.add_argument("--activity-factor", type=float, default=1.0,
                        help="factor on every current for activity that the analysis left out")
    parser.add_argument("--macro-lef", action="append", default=[],
                        help="LEF of a macro whose supply pins carry grid current")
    parser.add_argument("--power", default="VDD", help="net of the macros' power pins")
    parser.add_argument("--ground", default="VSS", help="net of the macros' ground pins")
    parser.add_argument("--cell-lef", action="append", required=True,
                        help="LEF of the standard cells whose supply pins sit on the rails")
    parser.add_argument("--power-table", required=True,
                        help="power of each instance (instances.tsv) of the analysis that gave the currents")
    args = parser.parse_args()

    faults = []
    findings = []
    if not (0.0 < args.share <= 1.0) or args.activity_factor < 1.0:
        return finish([f"share {args.share} or activity factor {args.activity_factor} out of range"], [], args)
    try:
        layers, order = read_lef(args.lef)
        nets = [Path(path).name.split(".")[0] for path in args.currents]
        wires, placed, vias = read_def(args.layout, nets)
        macro_pins = read_macro_pins(args.layout, args.macro_lef, args.power, args.ground)
        powers = read_power_table(args.power_table)
    except (Fault, OSError) as error:
        return finish([str(error)], [], args)
    if args.macro_lef and not any(macro_pins.values()):
        return finish([f"{args.layout}: no placed macro of the given LEFs"], [], args)

    for path in args.currents:
        net = Path(path).name.split(".")[0]
        try:
            rows = read_currents(path)
        except (Fault, OSError) as error:
            faults.append(str(error))
            continue
        if not wires[net] and not placed[net]:
            faults.append(f"{args.layout}: no special wiring for {net}")
            continue
        index = ShapeIndex(wires[net])
        pin_index = ShapeIndex(macro_pins.get(net, []))
        macro_shapes = 0
        via_shapes = []
        for x, y, name in placed[net]:
            if name not in vias:
                faults.append(f"{args.layout}: {net} places via {name}, which VIAS does not define")
                continue
            half_x = vias[name]["half"][0] + args.via_reach
            half_y = vias[name]["half"][1] + args.via_reach
            via_shapes.append((vias[name]["cut"], (x - half_x, y - half_y, x + half_x, y + half_y), (x, y, name)))
        via_index = ShapeIndex(via_shapes)

        # Rails, judged by cross-section
        strange = sorted({layer for row in rows for layer in (row[0], row[3]) if layer not in layers})
        if strange:
            faults.append(f"{path}: layer {strange[0]} is not in the technology LEF")
            continue
        rails = [((box[1] + box[3]) / 2, box[0], box[2], width)
                 for layer, box, width in wires[net] if layer == RAIL_LAYER and box[2] - box[0] > 10 * width]
        rails, profiles, upright, taken = rail_profiles(rows, rails)
        for number, (edges, flow) in profiles.items():
            y, _, _, width = rails[number]
            limit = limit_of(layers[RAIL_LAYER], width) * width
            for slot, current in enumerate(flow):
                findings.append((current / limit, net, RAIL_LAYER, edges[slot], y, edges[slot + 1], y,
                                 current, limit, f"{width:g} um, rail cut"))
        for number, items in upright.items():
            width = rails[number][3]
            limit = limit_of(layers[RAIL_LAYER], width) * width
            for row, current in items:
                _, x0, y0, _, x1, y1, _ = rows[row]
                findings.append((current / limit, net, RAIL_LAYER, x0, y0, x1, y1, current, limit,
                                 f"{width:g} um, rail node"))
        try:
            loads = rail_loads(args.layout, read_cell_pins(args.cell_lef, net), powers)
        except (Fault, OSError) as error:
            faults.append(str(error))
            continue
        peaks, volts, rail_faults = rail_net_flow(rows, rails, loads)
        faults.extend(f"{path}: {fault}" for fault in rail_faults)
        for number, x, current in peaks:
            y, _, _, width = rails[number]
            limit = limit_of(layers[RAIL_LAYER], width) * width
            findings.append((current / limit, net, RAIL_LAYER, x, y, x, y, current, limit,
                             f"{width:g} um, rail net"))
        print(f"current_density: {net}: {len(peaks)} rail pieces balanced at {volts:.3f} V")

        unmatched = 0
        pins = 0
        for number, (layer0, x0, y0, layer1, x1, y1, amperes) in enumerate(rows):
            if number in taken:
                continue
            milliamperes = abs(amperes) * 1e3
            if layer0 == layer1:
                # A wire segment: the current spreads over the widest shape
                # that holds both ends.
                candidates = [width for box, width in index.near(layer0, x0, y0)
                              if inside(box, x0, y0) and inside(box, x1, y1) and width > 0]
                # Inside a macro's supply pin: the current crosses the pin's
                # shape along the segment's direction.
                crossing = [(box[3] - box[1]) if abs(x1 - x0) >= abs(y1 - y0) else (box[2] - box[0])
                            for box, _ in pin_index.near(layer0, x0, y0)
                            if inside(box, x0, y0) and inside(box, x1, y1)]
                if candidates:
                    width = max(candidates)
                    size = f"{width:g} um"
                elif crossing:
                    width = max(crossing)
                    macro_shapes += 1
                    size = f"{width:g} um, macro pin"
                else:
                    # Inside another supply pin, which the layout's wiring
                    # does not show: judged at the layer's minimum width.
                    width = layers[layer0]["width"]
                    if not width:
                        unmatched += 1
                        continue
                    pins += 1
                    size = f"{width:g} um, pin"
                limit = limit_of(layers[layer0], width) * width
                findings.append((milliamperes / limit, net, layer0, x0, y0, x1, y1, milliamperes, limit, size))
            else:
                # A via: the current shares itself over the cuts of the array
                # placed there between the two layers.
                low, high = sorted((layer0, layer1), key=order.index)
                cut_layers = order[order.index(low) + 1:order.index(high)]
                if len(cut_layers) != 1 or layers[cut_layers[0]]["type"] != "CUT":
                    faults.append(f"{path}: segment from {layer0} to {layer1} crosses no single cut layer")
                    continue
                cut = cut_layers[0]
                # The solver's nodes lie on its own grid of each layer, up
                # to a few um beside the array that joins them, so the
                # nearest array within reach is taken.
                near = [(math.hypot(x - via_x, y - via_y), name)
                        for x, y in ((x0, y0), (x1, y1))
                        for box, (via_x, via_y, name) in via_index.near(cut, x, y) if inside(box, x, y)]
                if not near:
                    unmatched += 1
                    continue
                via = vias[min(near)[1]]
                limit = limit_of(layers[cut], via["area"] or 0.0) * via["cuts"]
                findings.append((milliamperes / limit, net, cut, x0, y0, x1, y1, milliamperes, limit, f"{via['cuts']} cuts"))
        if unmatched:
            faults.append(f"{path}: {unmatched} of {len(rows)} segments match no wire or via of {net} in {args.layout}")
        print(f"current_density: {net}: {len(rows)} segments read, {len(rows) - unmatched} judged, "
              f"{len(taken)} of them in {len(profiles)} rails by cross-section, "
              f"{macro_shapes} inside macro pins, {pins} inside other pins at minimum width")

    # Activity that the analysis left out scales every current alike
    findings = [(ratio * args.activity_factor, net, layer, x0, y0, x1, y1, current * args.activity_factor,
                 limit, size) for ratio, net, layer, x0, y0, x1, y1, current, limit, size in findings]
    for ratio, net, layer, x0, y0, x1, y1, current, limit, size in findings:
        if ratio > args.share:
            faults.append(f"{net} {layer} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}): "
                          f"{current:.3f} mA over {args.share * 100:g}% of its limit of {limit:.3f} mA ({size})")
    return finish(faults, findings, args)


def finish(faults, findings, args):
    findings.sort(reverse=True)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("ratio\tnet\tlayer\tx0_um\ty0_um\tx1_um\ty1_um\tcurrent_ma\tlimit_ma\tsize\n")
            for item in findings[:args.worst]:
                stream.write("\t".join(f"{value:.4g}" if isinstance(value, float) else str(value) for value in item) + "\n")
    if findings:
        ratio, net, layer, x0, y0, *_ = findings[0]
        print(f"current_density: worst {ratio * 100:.1f}% of the limit on {net} {layer} at ({x0:g}, {y0:g}), "
              f"activity factor {args.activity_factor:g}, allowed {args.share * 100:g}%")
    for fault in faults[:50]:
        print(f"current_density: FAIL {fault}")
    if len(faults) > 50:
        print(f"current_density: FAIL {len(faults) - 50} more")
    if not findings and not faults:
        faults.append("nothing judged")
        print("current_density: FAIL nothing judged")
    print(f"current_density: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
