#!/usr/bin/env python3
# ------------------------------------------------------------------
# rail_feed.py   Metal1 rail currents between their via stacks
# ------------------------------------------------------------------

import argparse
import bisect
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from current_density import (RAIL_LAYER, Fault, rail_profiles, read_currents, read_def,  # noqa: E402
                             read_lef)

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

def read_macros(path):
    """Placed macros as name, master and origin in um"""
    macros = []
    scale = None
    with open(path) as stream:
        for line in stream:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            words = line.split()
            if len(words) > 8 and words[0] == "-" and words[2].startswith("RM_") and "FIXED" in words:
                at = words.index("FIXED")
                macros.append((words[1], words[2], float(words[at + 2]) / scale, float(words[at + 3]) / scale))
    if not macros:
        raise Fault(f"{path}: no placed macro")
    return macros


def bands_of(macros):
    """Compute band and south band as y ranges, from the macro rows"""
    def low(prefix):
        return min(y for name, _, _, y in macros if name.startswith(prefix))

    capture = sorted({y for name, _, _, y in macros if name.startswith("u_cap_bank")})
    lag = low("u_lag_bank")
    if len(capture) != 2:
        raise Fault(f"expected two capture rows, found {len(capture)}")
    # Capture rows are 118.78 um tall; the compute band lies between them.
    return {"compute": (capture[0] + 118.78, capture[1]), "south": (0.0, lag)}


def band_of(bands, y):
    for name, (low, high) in bands.items():
        if low <= y <= high:
            return name
    return "other"


# ------------------------------------------------------------------
# Rail current profiles
# ------------------------------------------------------------------

def peak(edges, flow, low, high):
    """Largest current between low and high, and where"""
    best = (0.0, low)
    first = max(bisect.bisect_right(edges, low) - 1, 0)
    for slot in range(first, len(flow)):
        if edges[slot] >= high:
            break
        if edges[slot + 1] <= low:
            continue
        if flow[slot] > best[0]:
            best = (flow[slot], (edges[slot] + edges[slot + 1]) / 2)
    return best


def near(edges, flow, x, side, reach=3.0):
    """Largest current within reach of x on one side of it"""
    if side < 0:
        return peak(edges, flow, x - reach, x)[0]
    return peak(edges, flow, x, x + reach)[0]


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Metal1 rail currents between their via stacks")
    parser.add_argument("currents", nargs="+", help="NET.current.csv files of the static drop analysis")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the analysed layout")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--spacing", type=float, nargs="*", default=[74.45, 148.9],
                        help="stack spacings in um to compute the expected worst rail current for")
    args = parser.parse_args()

    try:
        layers, _ = read_lef(args.lef)
        nets = [Path(path).name.split(".")[0] for path in args.currents]
        wires, placed, vias = read_def(args.layout, nets)
        bands = bands_of(read_macros(args.layout))
    except (Fault, OSError) as error:
        print(f"rail_feed: FAIL {error}")
        return 1

    limit_per_um = layers[RAIL_LAYER]["limit"]
    pieces = []
    for path in args.currents:
        net = Path(path).name.split(".")[0]
        try:
            rows = read_currents(path)
        except (Fault, OSError) as error:
            print(f"rail_feed: FAIL {error}")
            return 1
        rails = [((box[1] + box[3]) / 2, box[0], box[2], width)
                 for layer, box, width in wires[net] if layer == RAIL_LAYER and box[2] - box[0] > 10 * width]
        if not rails:
            print(f"rail_feed: FAIL {args.layout}: no {RAIL_LAYER} rail of {net}")
            return 1
        stacks = {}
        for x, y, name in placed[net]:
            if name in vias and vias[name]["bottom"] == RAIL_LAYER:
                stacks.setdefault(round(y, 3), []).append(x)
        by_y, profiles, _, _ = rail_profiles(rows, rails)
        for index, (y, x_min, x_max, width) in enumerate(by_y):
            if index not in profiles:
                continue
            edges, flow = profiles[index]
            feeds = sorted(x for x in stacks.get(round(y, 3), []) if x_min <= x <= x_max)
            limit = limit_per_um * width
            band = band_of(bands, y)
            if not feeds:
                current, where = peak(edges, flow, x_min, x_max)
                pieces.append((current / limit, net, y, x_min, x_max, "none", current, where, band, None))
                continue
            bounds = [(x_min, feeds[0], "fed east")] + list(zip(feeds, feeds[1:], ["fed both"] * len(feeds))) \
                + [(feeds[-1], x_max, "fed west")]
            for low, high, fed in bounds:
                if high - low < 1.0:
                    continue
                current, where = peak(edges, flow, low, high)
                if fed == "fed both":
                    drawn = near(edges, flow, low, +1) + near(edges, flow, high, -1)
                elif fed == "fed east":
                    drawn = near(edges, flow, high, -1)
                else:
                    drawn = near(edges, flow, low, +1)
                per_um = drawn / (high - low)
                pieces.append((current / limit, net, y, low, high, fed, current, where, band, per_um))

    if not pieces:
        print("rail_feed: FAIL no rail piece judged")
        return 1

    pieces.sort(key=lambda piece: piece[0], reverse=True)
    print(f"rail_feed: {len(pieces)} rail pieces, Metal1 limit {limit_per_um:g} mA/um")
    print("share  net  rail_y_um  from_um   to_um    fed        peak_mA  at_um    band     uA_per_um")
    for share, net, y, low, high, fed, current, where, band, per_um in pieces[:args.worst]:
        drawn = f"{per_um * 1e3:9.3f}" if per_um is not None else "        -"
        print(f"{share * 100:5.1f}  {net:<4} {y:9.2f}  {low:8.2f} {high:8.2f}  {fed:<9} {current:8.4f} {where:8.2f}  "
              f"{band:<8} {drawn}")

    print("band     pieces  uA_per_um: mean    p95     max   worst_share")
    for band in ("compute", "south", "other"):
        rates = sorted(piece[9] for piece in pieces if piece[8] == band and piece[5] == "fed both")
        shares = [piece[0] for piece in pieces if piece[8] == band]
        if not rates:
            continue
        p95 = rates[min(len(rates) - 1, int(0.95 * len(rates)))]
        print(f"{band:<8} {len(rates):6d}  {statistics.mean(rates) * 1e3:14.3f} {p95 * 1e3:7.3f} "
              f"{rates[-1] * 1e3:7.3f}   {max(shares) * 100:6.1f}%")
        for spacing in args.spacing:
            width = 0.44
            both = rates[-1] * spacing / 2
            one = rates[-1] * spacing
            print(f"  spacing {spacing:6.2f} um at the band's largest draw: {both:.4f} mA fed from both ends "
                  f"({both / (limit_per_um * width) * 100:.1f}%), {one:.4f} mA from one end "
                  f"({one / (limit_per_um * width) * 100:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
