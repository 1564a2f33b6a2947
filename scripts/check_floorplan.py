#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py   floorplan, pin and scan targets of a layout
# ------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW = ROOT / "flow" / "tmu"
LIMITS = ROOT / "signoff" / "tmu.limits.toml"

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
HALO_UM = 20.0
CHANNEL_UM = 80.0
SOUTH_CHANNEL_UM = 112.0
NORTH_SHIFT_UM = 16.0
SOUTH_SHIFT_UM = -36.0

ORIENTATIONS = {
    "u_cap_bank0": "R0",
    "u_cap_bank1": "R0",
    "u_cap_bank2": "MX",
    "u_cap_bank3": "MX",
    "u_lag_bank0": "R0",
    "u_lag_bank1": "R0",
    "u_ref_bank0": "R90",
    "u_ref_bank1": "R270",
}

# Edges by interface, whatever the pin table says
PIN_SIDES = {
    "south": ["rx_*", "ref_*", "res_*"],
    "north": ["ring_*", "scan_*", "clk", "rst_n"],
}

CORE_CHAINS = 15
CHAINS = {index: "clk" for index in range(CORE_CHAINS)}
CHAINS[CORE_CHAINS] = "ring_clk"
CHAIN_SPREAD = 4
SYNC_FIRST_STAGE = "sync_q1"

# Spare groups: the mix of each, their share of the placed cells, the clear
# band beyond an SRAM's pin edge, and the edge that each orientation turns
# the pins to
SPARE_PREFIX = "spare_"
SPARE_MIX = {
    "sg13g2_sdfrbpq_1": 1, "sg13g2_buf_8": 1, "sg13g2_mux2_1": 1, "sg13g2_xor2_1": 1,
    "sg13g2_buf_4": 1, "sg13g2_a21oi_1": 1, "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2,
    "sg13g2_inv_2": 2, "sg13g2_tielo": 4,
}
SPARE_SHARE_PCT = (1.0, 2.0)
SPARE_PIN_CLEARANCE_UM = 40.0
TIE_FANOUT = 8
PIN_EDGE = {"R0": "south", "MX": "north", "R90": "east", "R270": "west"}
FILL_CELL = re.compile(r"^sg13g2_(fill|decap)_")

# DEF orientation names against OpenDB's
DEF_ORIENT = {
    "N": "R0", "W": "R90", "S": "R180", "E": "R270",
    "FN": "MY", "FW": "MYR90", "FS": "MX", "FE": "MXR90",
}

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PASS_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate|dlyb)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")

PENDING = ROOT / "signoff" / "pending"

failures = 0
pending = {}
pending_used = set()


def read_pending():
    if not PENDING.exists():
        return
    for line in PENDING.read_text().splitlines():
        key, _, reason = line.strip().partition(" ")
        if key.startswith("floorplan."):
            pending[key] = reason.strip()


# A miss listed in the pending file under floorplan.CHECK, such as
# floorplan.scan_balance, is printed with its figure and does not fail.
def report(ok, name, detail):
    global failures
    key = "floorplan." + name.replace(" ", "_")
    state = "PASS"
    if not ok and key in pending:
        pending_used.add(key)
        state = "PEND"
        detail += f"; pending: {pending[key]}"
    elif not ok:
        state = "FAIL"
        failures += 1
    print(f"{state}  {name:<20} {detail}")


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

class Library:
    def __init__(self, lef_files):
        self.size = {}
        self.block = set()
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.layers = []
        self.via_layers = {}
        for path in lef_files:
            self.read(path)

    def read(self, path):
        macro = pin = via = None
        layer_block = None
        with open(path) as handle:
            lines = handle.readlines()
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = words[1]
            elif key == "LAYER" and macro is None and via is None and len(words) == 2:
                layer_block = words[1]
            elif key == "TYPE" and layer_block and words[1] in ("ROUTING", "CUT", "MASTERSLICE"):
                if layer_block not in self.layers:
                    self.layers.append(layer_block)
            elif key == "VIA" and macro is None and len(words) >= 2:
                via = words[1]
                self.via_layers[via] = set()
            elif key == "LAYER" and via is not None:
                self.via_layers[via].add(words[1].rstrip(";"))
            elif key == "END" and len(words) == 2 and words[1] == via:
                via = None
            elif key == "END" and len(words) == 2 and words[1] == layer_block:
                layer_block = None
            elif macro and key == "CLASS":
                if words[1] == "BLOCK":
                    self.block.add(macro)
            elif macro and key == "SIZE":
                self.size[macro] = (float(words[1]), float(words[3]))
            elif macro and key == "PIN":
                pin = words[1]
            elif macro and pin and key == "DIRECTION" and words[1] == "OUTPUT":
                self.outputs[macro].append(pin)
            elif macro and pin and key == "DIRECTION" and words[1] == "INPUT":
                self.inputs[macro].append(pin)
            elif key == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif key == "END" and len(words) == 2 and words[1] == macro:
                macro = None

    def rank(self, layer):
        return self.layers.index(layer) if layer in self.layers else -1


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

class Layout:
    def __init__(self, path, library, connectivity=True):
        self.library = library
        self.dbu = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.via_layers = dict(library.via_layers)
        self.pin_net = {}
        self.net_terms = defaultdict(list)
        self.term_net = {}
        self.signal_layers = defaultdict(int)
        self.special_layers = defaultdict(int)
        self.routed_nets = 0
        self.read(path, connectivity)

    def read(self, path, connectivity):
        section = None
        statement = []
        component = re.compile(r"^\s*- (\S+) (\S+)(?: .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+))?")
        with open(path) as handle:
            for line in handle:
                if section is None:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "UNITS":
                        self.dbu = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                        self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                    elif words[0] == "ROW":
                        x, y, count_x, step_x = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                        self.rows.append((x, y, x + count_x * step_x, y, words[5]))
                    elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "VIAS", "SPECIALNETS", "NETS"):
                        section = words[0]
                        statement = []
                    continue
                if line.startswith("END " + section):
                    section = None
                    continue
                if section == "COMPONENTS":
                    match = component.match(line)
                    if match and match.group(3):
                        self.components[match.group(1)] = (
                            match.group(2), int(match.group(4)), int(match.group(5)), match.group(6), match.group(3))
                    elif match:
                        self.components[match.group(1)] = (match.group(2), None, None, None, "UNPLACED")
                    continue
                if section == "NETS" and not connectivity:
                    continue
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                if section == "PINS":
                    self.read_pin(text)
                elif section == "BLOCKAGES":
                    self.read_blockage(text)
                elif section == "VIAS":
                    self.read_via(text)
                elif section == "SPECIALNETS":
                    self.read_net(text, special=True)
                elif section == "NETS":
                    self.read_net(text, special=False)

    def read_pin(self, text):
        words = text.split()
        name = words[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        use = re.search(r"\+ USE (\S+)", text)
        if not layer or not place:
            self.pins[name] = {"use": use.group(1) if use else "SIGNAL", "box": None, "layer": None}
            return
        x, y = int(place.group(2)), int(place.group(3))
        x1, y1, x2, y2 = (int(layer.group(index)) for index in range(2, 6))
        # Pin shapes are relative to the origin, and every pin here is N
        self.pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1),
            "box": (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)),
        }

    def read_blockage(self, text):
        if "PLACEMENT" not in text:
            return
        numbers = [int(value) for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text) for value in value]
        if len(numbers) >= 4:
            self.blockages.append({"soft": "SOFT" in text, "box": tuple(numbers[:4])})

    def read_via(self, text):
        words = text.split()
        name = words[1]
        layers = set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text))
        found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if found:
            layers.update(found.groups())
        self.via_layers[name] = layers

    def read_net(self, text, special):
        words = text.split()
        name = words[1]
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            owner, pin = words[index + 1], words[index + 2]
            if not special:
                if owner == "PIN":
                    self.pin_net[pin] = name
                self.net_terms[name].append((owner, pin))
                self.term_net[(owner, pin)] = name
            index += 4
        counts = self.special_layers if special else self.signal_layers
        routed = False
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words):
                counts[words[index + 1]] += 1
                routed = True
                index += 2
                continue
            if word in self.via_layers and routed:
                for layer in self.via_layers[word]:
                    counts[layer] += 1
            index += 1
        if routed and not special:
            self.routed_nets += 1

    def box(self, name):
        master, x, y, orient, _ = self.components[name]
        width, height = self.library.size[master]
        width, height = round(width * self.dbu), round(height * self.dbu)
        if DEF_ORIENT[orient] in ("R90", "R270", "MYR90", "MXR90"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def core(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows),
                max(row[3] for row in self.rows) + self.row_height())

    def row_height(self):
        heights = {self.library.size[master][1] for master, *_ in self.components.values()
                   if master not in self.library.block and master in self.library.size}
        return round(min(heights) * self.dbu)

    def um(self, value):
        return value / self.dbu


# ------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------

def tcl_setting(path, name):
    match = re.search(rf"^\s*set\s+{name}\s+(\S+)", path.read_text(), re.M)
    return match.group(1) if match else None


def tcl_braced(text, name):
    start = re.search(rf"set\s+{name}\s+\{{", text)
    if not start:
        return None
    depth = 0
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start.end():index]
    return None


def pin_table():
    text = (FLOW / "pins.tcl").read_text()
    edges = {}
    for edge, side in (("south_edge", "south"), ("north_edge", "north")):
        body = tcl_braced(text, edge)
        groups = []
        for group, items in re.findall(r"(\w+)\s+\{([^}]*)\}", body or ""):
            ports = []
            for item in items.split():
                bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", item)
                if bus:
                    first, last = int(bus.group(2)), int(bus.group(3))
                    step = 1 if last >= first else -1
                    ports += [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
                else:
                    ports.append(item)
            groups.append((group, ports))
        edges[side] = groups
    return edges


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def banks(layout):
    found = {}
    for name, (master, *_rest) in layout.components.items():
        if master in layout.library.block:
            match = re.match(r"^(u_(cap|ref|lag)_bank\d)[./]", name.replace("\\", ""))
            if match:
                found[match.group(1)] = name
    return found


def check_utilization(floorplan):
    setting = tcl_setting(FLOW / "floorplan.tcl", "utilization")
    aspect_setting = tcl_setting(FLOW / "floorplan.tcl", "aspect")
    area = 0.0
    for master, *_rest in floorplan.components.values():
        width, height = floorplan.library.size[master]
        area += width * height
    x1, y1, x2, y2 = floorplan.core()
    core = floorplan.um(x2 - x1) * floorplan.um(y2 - y1)
    percent = 100.0 * area / core
    ok = abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE
    ok = ok and setting is not None and abs(float(setting) * 100 - UTILIZATION_PCT) < 1e-6
    report(ok, "utilization",
           f"{percent:.2f}% of cells and macros at the floorplan (target {UTILIZATION_PCT:.0f} +/- "
           f"{UTILIZATION_TOLERANCE:.0f}, setting {setting})")
    return aspect_setting


def check_aspect(layout, aspect_setting):
    x1, y1, x2, y2 = layout.core()
    aspect = (x2 - x1) / (y2 - y1)
    ok = abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE
    ok = ok and aspect_setting is not None and abs(float(aspect_setting) - ASPECT) < 1e-6
    report(ok, "aspect",
           f"core {layout.um(x2 - x1):.2f} x {layout.um(y2 - y1):.2f} um, {aspect:.4f}:1 "
           f"(target {ASPECT}:1 +/- {100 * ASPECT_TOLERANCE:.0f}%, setting {aspect_setting})")


def check_macros(layout, found):
    wrong = []
    for bank, orient in ORIENTATIONS.items():
        if bank not in found:
            wrong.append(f"{bank} missing")
            continue
        _, _, _, def_orient, status = layout.components[found[bank]]
        if DEF_ORIENT.get(def_orient) != orient or status != "FIXED":
            wrong.append(f"{bank} {def_orient}={DEF_ORIENT.get(def_orient)} {status}, wanted {orient} FIXED")
    extra = sorted(set(found) - set(ORIENTATIONS))
    wrong += [f"{bank} unexpected" for bank in extra]
    report(not wrong, "macro orientation",
           "; ".join(wrong) if wrong else f"{len(found)} banks as planned (R0 N, MX FS, R90 W, R270 E)")


def check_arrangement(layout, found):
    if set(ORIENTATIONS) - set(found):
        report(False, "macro arrangement", "banks missing")
        return
    box = {bank: tuple(layout.um(value) for value in layout.box(found[bank])) for bank in found}
    core = tuple(layout.um(value) for value in layout.core())
    centre = (core[0] + core[2]) / 2.0
    row = layout.um(layout.row_height())
    wrong = []

    def expect(condition, text):
        if not condition:
            wrong.append(text)

    for bank, (x1, y1, x2, y2) in box.items():
        expect(core[0] - 1e-3 <= x1 and x2 <= core[2] + 1e-3 and core[1] - 1e-3 <= y1 and y2 <= core[3] + 1e-3,
               f"{bank} outside the core")
    names = sorted(box)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = box[names[first]], box[names[second]]
            expect(a[2] <= b[0] or b[2] <= a[0] or a[3] <= b[1] or b[3] <= a[1],
                   f"{names[first]} overlaps {names[second]}")
    expect(abs(box["u_cap_bank0"][1] - box["u_cap_bank1"][1]) < 1e-3, "north row not level")
    expect(abs(box["u_cap_bank2"][1] - box["u_cap_bank3"][1]) < 1e-3, "south row not level")
    expect(box["u_cap_bank2"][3] < box["u_cap_bank0"][1], "south row not below the north row")
    for west, east, width, shift in (("u_cap_bank0", "u_cap_bank1", CHANNEL_UM, NORTH_SHIFT_UM),
                                     ("u_cap_bank2", "u_cap_bank3", SOUTH_CHANNEL_UM, SOUTH_SHIFT_UM),
                                     ("u_lag_bank0", "u_lag_bank1", SOUTH_CHANNEL_UM, SOUTH_SHIFT_UM)):
        gap = box[east][0] - box[west][2]
        middle = (box[east][0] + box[west][2]) / 2.0
        expect(abs(gap - width) <= 0.5, f"{west}-{east} channel {gap:.2f} um, planned {width:.0f}")
        expect(abs(middle - centre - shift) <= 0.5,
               f"{west}-{east} channel {middle - centre:+.2f} um from the centre, planned {shift:+.0f}")
    for lag, cap in (("u_lag_bank0", "u_cap_bank2"), ("u_lag_bank1", "u_cap_bank3")):
        expect(box[lag][3] <= box[cap][1] and box[cap][1] - box[lag][3] < HALO_UM,
               f"{lag} not back to back under {cap}")
    expect(abs(box["u_ref_bank0"][0] - core[0]) < 1.0, "u_ref_bank0 not at the west edge")
    expect(abs(box["u_ref_bank1"][2] - core[2]) < 1.0, "u_ref_bank1 not at the east edge")
    band_mid = (box["u_cap_bank2"][3] + box["u_cap_bank0"][1]) / 2.0
    for bank in ("u_ref_bank0", "u_ref_bank1"):
        middle = (box[bank][1] + box[bank][3]) / 2.0
        expect(abs(middle - band_mid) <= row, f"{bank} {middle - band_mid:+.2f} um off the compute band")
    report(not wrong, "macro arrangement",
           "; ".join(wrong) if wrong else "rows, 80 um north and 112 um south channels, lag banks and end columns as planned")


def check_keepout(layout, found):
    setting = tcl_setting(FLOW / "floorplan.tcl", "halo")
    halo = round(HALO_UM * layout.dbu)
    zones = []
    for bank in found.values():
        x1, y1, x2, y2 = layout.box(bank)
        zones.append((x1 - halo, y1 - halo, x2 + halo, y2 + halo, bank))
    inside = []
    placed = 0
    for name, (master, x, y, orient, status) in layout.components.items():
        if master in layout.library.block or x is None:
            continue
        placed += 1
        width, height = layout.library.size[master]
        x2, y2 = x + round(width * layout.dbu), y + round(height * layout.dbu)
        for zx1, zy1, zx2, zy2, bank in zones:
            if x < zx2 and x2 > zx1 and y < zy2 and y2 > zy1:
                inside.append(f"{name} by {bank}")
                break
    ok = not inside and setting is not None and abs(float(setting) - HALO_UM) < 1e-6
    detail = f"{len(inside)} of {placed} placed cells within {HALO_UM:.0f} um of a macro (setting {setting})"
    if inside:
        detail += ", such as " + ", ".join(inside[:3])
    report(ok, "macro keep-out", detail)


def check_channel(layout, found):
    if {"u_cap_bank0", "u_cap_bank1", "u_cap_bank2", "u_cap_bank3"} - set(found):
        report(False, "channel mouths", "banks missing")
        return
    dbu = layout.dbu
    covered = []
    for west, east in (("u_cap_bank0", "u_cap_bank1"), ("u_cap_bank2", "u_cap_bank3")):
        w, e = layout.box(found[west]), layout.box(found[east])
        mouth_low = min(w[1], e[1]) - round(HALO_UM * dbu)
        mouth_high = max(w[3], e[3]) + round(HALO_UM * dbu)
        hit = [block for block in layout.blockages if block["soft"]
               and block["box"][0] <= w[2] and block["box"][2] >= e[0]
               and block["box"][1] <= mouth_low and block["box"][3] >= mouth_high]
        covered.append((west, east, hit))
    cells = 0
    for master, x, y, *_rest in layout.components.values():
        if master in layout.library.block or x is None:
            continue
        for block in layout.blockages:
            bx1, by1, bx2, by2 = block["box"]
            if block["soft"] and bx1 <= x < bx2 and by1 <= y < by2:
                cells += 1
                break
    missing = [f"{west}-{east}" for west, east, hit in covered if not hit]
    # Soft blockages hold off global placement only, so cells that repair
    # and legalization put there are counted, not failed.
    report(not missing, "channel mouths",
           (f"no soft blockage over the {', '.join(missing)} channel" if missing else
            f"soft blockages cover both channel mouths; {cells} cells placed in them after global placement"))


def check_pins(layout, library, top_layer):
    table = pin_table()
    x1, y1, x2, y2 = layout.die
    listed = {}
    for side, groups in table.items():
        for group, ports in groups:
            for port in ports:
                listed[port] = (side, group)
    signal = {name for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    wrong = []
    for name in sorted(signal):
        pin = layout.pins[name]
        if name not in listed:
            wrong.append(f"{name} not in the pin table")
            continue
        if pin["box"] is None:
            wrong.append(f"{name} unplaced")
            continue
        side = "south" if pin["box"][1] == y1 else "north" if pin["box"][3] == y2 else "other"
        wanted = [edge for edge, patterns in PIN_SIDES.items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if side != listed[name][0] or wanted != [side]:
            wrong.append(f"{name} on the {side} edge, wanted {'/'.join(wanted) or listed[name][0]}")
        if library.rank(pin["layer"]) > library.rank(top_layer):
            wrong.append(f"{name} on {pin['layer']}")
    wrong += [f"{port} in the table but not in the layout" for port in sorted(set(listed) - signal)]
    report(not wrong, "pin sides",
           "; ".join(wrong[:6]) + (f" and {len(wrong) - 6} more" if len(wrong) > 6 else "") if wrong else
           f"{sum(1 for port in listed if listed[port][0] == 'south')} south, "
           f"{sum(1 for port in listed if listed[port][0] == 'north')} north, on or below {top_layer}")

    disorder = []
    for side, groups in table.items():
        order = [port for _, ports in groups for port in ports]
        centres = [(port, (layout.pins[port]["box"][0] + layout.pins[port]["box"][2]) / 2.0)
                   for port in order if port in layout.pins and layout.pins[port]["box"]]
        for (before, x_before), (after, x_after) in zip(centres, centres[1:]):
            if x_after <= x_before:
                disorder.append(f"{after} not east of {before} on the {side} edge")
        if len(groups) == 3:
            middle = [x for port, x in centres if port in groups[1][1]]
            if middle:
                offset = layout.um((min(middle) + max(middle)) / 2.0 - (x1 + x2) / 2.0)
                if abs(offset) > 8 * 0.48:
                    disorder.append(f"{side} {groups[1][0]} group {offset:+.1f} um off centre")
    report(not disorder, "pin order",
           "; ".join(disorder[:6]) if disorder else
           "both edges in the order of the frozen pin table, middle groups centred")


def check_scan(layout, chains_file):
    library = layout.library

    def follow(net, accept):
        found = []
        queue, seen = [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in layout.net_terms.get(current, []):
                if owner == "PIN":
                    if accept(owner, pin, None):
                        found.append((owner, pin))
                    continue
                master = layout.components.get(owner, (None,))[0]
                if master is None:
                    continue
                if accept(owner, pin, master):
                    found.append((owner, pin))
                elif PASS_CELL.match(master) and pin not in library.outputs[master]:
                    queue += [layout.term_net[(owner, out)] for out in library.outputs[master]
                              if (owner, out) in layout.term_net]
                elif CLOCK_GATE.match(master) and pin == "CLK":
                    queue += [layout.term_net[(owner, out)] for out in library.outputs[master]
                              if (owner, out) in layout.term_net]
        return found

    flops = {name for name, (master, *_rest) in layout.components.items()
             if SCAN_FLOP.match(master) and not name.startswith(SPARE_PREFIX)}
    domain = {}
    for clock in ("clk", "ring_clk"):
        net = layout.pin_net.get(clock)
        sinks = follow(net, lambda owner, pin, master: master and SCAN_FLOP.match(master) and pin == "CLK") \
            if net else []
        for owner, _ in sinks:
            domain.setdefault(owner, set()).add(clock)

    traced = {}
    broken = []
    for index in CHAINS:
        net = layout.pin_net.get(f"scan_in[{index}]")
        chain = []
        while net is not None and len(chain) <= len(flops):
            steps = follow(net, lambda owner, pin, master:
                           (owner == "PIN" and pin.startswith("scan_out[")) or
                           (master is not None and SCAN_FLOP.match(master) and pin == "SCD"))
            if len(steps) != 1:
                broken.append(f"chain {index} {'forks' if steps else 'stops'} after {len(chain)} flops")
                net = None
                break
            owner, pin = steps[0]
            if owner == "PIN":
                if pin != f"scan_out[{index}]":
                    broken.append(f"chain {index} ends at {pin}")
                break
            chain.append(owner)
            net = layout.term_net.get((owner, "Q"))
        traced[index] = chain

    stitched = [flop for chain in traced.values() for flop in chain]
    twice = len(stitched) - len(set(stitched))
    left = len(flops - set(stitched))
    ok = not broken and not twice and not left and len(traced) == len(CHAINS)
    report(ok, "scan chains",
           "; ".join(broken[:4]) + (f"; {twice} flops twice, {left} off every chain" if twice or left else "")
           if not ok else f"{len(CHAINS)} chains from scan_in to scan_out hold all {len(flops)} scan flops")

    crossing = []
    for index, chain in traced.items():
        clocks = set().union(*(domain.get(flop, {"none"}) for flop in chain)) if chain else set()
        if clocks != {CHAINS[index]}:
            crossing.append(f"chain {index} on {'+'.join(sorted(clocks)) or 'nothing'}")
    report(not crossing, "scan clocks",
           "; ".join(crossing[:4]) if crossing else
           f"chains 0-{CORE_CHAINS - 1} on clk alone, chain {CORE_CHAINS} on ring_clk alone")

    core = [len(traced[index]) for index in CHAINS if CHAINS[index] == "clk"]
    spread = max(core) - min(core) if core else None
    report(spread is not None and spread <= CHAIN_SPREAD, "scan balance",
           f"clk chains {min(core) if core else 0} to {max(core) if core else 0} flops "
           f"(at most {CHAIN_SPREAD} apart), ring_clk chain {len(traced.get(CORE_CHAINS, []))}")

    ends = [f"chain {index} ends on {chain[-1]}" for index, chain in traced.items()
            if chain and SYNC_FIRST_STAGE in chain[-1]]
    report(not ends and all(traced.values()), "scan chain ends",
           "; ".join(ends) if ends else f"no chain ends on a synchronizer's {SYNC_FIRST_STAGE}")

    # The stitcher's own list must agree with the traced chains
    if not chains_file.exists():
        report(False, "scan chain list", f"{chains_file} missing")
        return
    disagree = []
    listed = {}
    for line in chains_file.read_text().splitlines()[1:]:
        words = line.split()
        if len(words) >= 4 and words[0].isdigit():
            listed[int(words[0])] = (words[1], int(words[2]), words[3])
    for index, chain in traced.items():
        if index not in listed:
            disagree.append(f"chain {index} not listed")
        elif (listed[index][0], listed[index][1]) != (CHAINS[index], len(chain)) or \
                (chain and listed[index][2] != chain[-1]):
            disagree.append(f"chain {index} listed as {listed[index][0]} {listed[index][1]}")
    report(not disagree, "scan chain list",
           "; ".join(disagree[:4]) if disagree else f"{chains_file.name} agrees with the netlist")


def check_spares(layout, found):
    library = layout.library
    groups = defaultdict(list)
    placed = 0
    for name, (master, x, *_rest) in layout.components.items():
        if master in library.block or x is None or FILL_CELL.match(master):
            continue
        placed += 1
        if name.startswith(SPARE_PREFIX):
            groups[name.rsplit("_", 1)[0]].append(name)

    # Mix and share
    wrong = []
    for group, names in sorted(groups.items()):
        mix = defaultdict(int)
        for name in names:
            mix[layout.components[name][0]] += 1
        if mix != SPARE_MIX:
            wrong.append(group)
    cells = sum(len(names) for names in groups.values())
    share = 100.0 * cells / placed if placed else 0.0
    ok = bool(groups) and not wrong and SPARE_SHARE_PCT[0] <= share <= SPARE_SHARE_PCT[1]
    detail = f"{len(groups)} groups, {cells} cells, {share:.2f}% of {placed} placed cells"
    if wrong:
        detail += f"; {len(wrong)} groups off the mix, such as {wrong[0]}"
    report(ok, "spare groups", detail)

    # Every input on its own group's tie cells, every cell fixed
    faults = []
    for group, names in sorted(groups.items()):
        loads = defaultdict(int)
        for name in names:
            master, _x, _y, _orient, status = layout.components[name]
            if status != "FIXED":
                faults.append(f"{name} {status.lower()}")
            for pin in library.inputs[master]:
                net = layout.term_net.get((name, pin))
                drivers = [owner for owner, term in layout.net_terms.get(net, [])
                           if owner != "PIN" and term in library.outputs[layout.components[owner][0]]]
                if net is None or len(drivers) != 1 or not drivers[0].startswith(group + "_") \
                        or layout.components[drivers[0]][0] != "sg13g2_tielo":
                    faults.append(f"{name}/{pin} not tied low in its group")
                else:
                    loads[net] += 1
        faults += [f"{net} ties {count} inputs" for net, count in loads.items() if count > TIE_FANOUT]
    report(bool(groups) and not faults, "spare ties",
           f"{len(faults)} faults, such as " + ", ".join(faults[:3]) if faults
           else f"every input of {cells} spare cells tied low within its group, at most {TIE_FANOUT} a tie cell")

    # Clear of the SRAMs' pin edges
    clearance = round(SPARE_PIN_CLEARANCE_UM * layout.dbu)
    zones = []
    for bank in found.values():
        x1, y1, x2, y2 = layout.box(bank)
        edge = PIN_EDGE.get(DEF_ORIENT.get(layout.components[bank][3]), "south")
        zones.append({"south": (x1, y1 - clearance, x2, y1), "north": (x1, y2, x2, y2 + clearance),
                      "east": (x2, y1, x2 + clearance, y2), "west": (x1 - clearance, y1, x1, y2)}[edge] + (bank,))
    near = []
    for group, names in sorted(groups.items()):
        for name in names:
            master, x, y, _orient, _status = layout.components[name]
            width, height = library.size[master]
            x2, y2 = x + round(width * layout.dbu), y + round(height * layout.dbu)
            if any(x < zx2 and x2 > zx1 and y < zy2 and y2 > zy1 for zx1, zy1, zx2, zy2, _bank in zones):
                near.append(group)
                break
    report(bool(groups) and not near, "spare clearance",
           f"{len(near)} groups within {SPARE_PIN_CLEARANCE_UM:.0f} um of an SRAM's pin edge, such as {near[0]}"
           if near else f"no group within {SPARE_PIN_CLEARANCE_UM:.0f} um of an SRAM's pin edge")

    # Spare flops stay off the chains, which check_scan holds
    flops = [name for names in groups.values() for name in names
             if SCAN_FLOP.match(layout.components[name][0])]
    on_chain = [name for name in flops
                if any(owner != name and pin == "SCD" for owner, pin in
                       layout.net_terms.get(layout.term_net.get((name, "Q")), []))]
    report(bool(flops) and not on_chain, "spare flops",
           f"{len(on_chain)} spare flops drive a scan input, such as {on_chain[0]}" if on_chain
           else f"{len(flops)} spare flops, none on a scan chain")


def check_layers(layout, library, top_layer, supply_layer):
    settings = []
    for script in sorted(FLOW.glob("*.tcl")):
        for line in script.read_text().splitlines():
            line = line.split("#")[0]
            for option, _, highest in re.findall(r"-(signal|clock)\s+(\w+)-(\w+)", line):
                settings.append((script.name, option, highest))
            for option, layer in re.findall(r"-(max_routing_layer|top_routing_layer)\s+(\w+)", line):
                settings.append((script.name, option, layer))
    high = [f"{name} -{option} {layer}" for name, option, layer in settings
            if library.rank(layer) > library.rank(top_layer)]
    report(bool(settings) and not high, "routing settings",
           "; ".join(high) if high else
           (f"{len(settings)} layer settings in the flow, none above {top_layer}" if settings else
            "no routing layer setting in the flow"))

    above = {layer: count for layer, count in layout.signal_layers.items()
             if library.rank(layer) > library.rank(top_layer)}
    supply = {layer: count for layer, count in layout.special_layers.items()
              if library.rank(layer) > library.rank(supply_layer)}
    detail = (f"{layout.routed_nets} routed signal nets, none above {top_layer}; "
              f"supply wires up to {supply_layer}")
    if above or supply:
        detail = ", ".join(f"{count} signal shapes on {layer}" for layer, count in above.items())
        detail += ", ".join(f"{count} supply shapes on {layer}" for layer, count in supply.items())
    report(not above and not supply, "routing layers", detail)


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check a tmu layout against its floorplan and scan targets.")
    parser.add_argument("--def", dest="layout", default="build/tmu/place/tmu.def")
    parser.add_argument("--floorplan", default="build/tmu/floorplan/tmu.def")
    parser.add_argument("--chains", default="build/tmu/place/scan_chains.txt")
    arguments = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        print("FAIL  setup                FLOW_HOME is not set, so the kit's LEF can't be read")
        return 1
    lef = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lef"
    library = Library([lef / "sg13g2_tech.lef", lef / "sg13g2_stdcell.lef",
                       *sorted(lef.glob("RM_IHPSG13_1P_*.lef"))])

    limits = tomllib.loads(LIMITS.read_text())
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]

    for path in (arguments.layout, arguments.floorplan):
        if not Path(path).exists():
            print(f"FAIL  setup                {path} missing")
            return 1

    floorplan = Layout(arguments.floorplan, library, connectivity=False)
    layout = Layout(arguments.layout, library)
    found = banks(layout)
    read_pending()
    print(f"check_floorplan: {arguments.layout}, {len(layout.components)} instances, {len(layout.pins)} pins")

    aspect_setting = check_utilization(floorplan)
    check_aspect(layout, aspect_setting)
    check_macros(layout, found)
    check_arrangement(layout, found)
    check_keepout(layout, found)
    check_channel(layout, found)
    check_pins(layout, library, top_layer)
    check_scan(layout, Path(arguments.chains))
    check_spares(layout, found)
    check_layers(layout, library, top_layer, supply_layer)

    global failures
    for key in sorted(set(pending) - pending_used):
        failures += 1
        print(f"FAIL  {key:<20} pending, but the check passes: remove the row")

    print(f"check_floorplan: {failures} failed, {len(pending_used)} pending")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
