#!/usr/bin/env python3
"""Layers that a metal-only change touched, from two DEF files.

Compares the routing of every net, and the special nets, between the
start layout and the changed one, and lists for each routing and cut layer
the wire length and the vias that were added and removed. A net counts as
changed when its routing differs as a multiset of wire segments, patches
and vias.

    eco_layers.py START.def CHANGED.def [--out REPORT]

Exits non-zero on a line of the NETS or SPECIALNETS section that it cannot
read, on a missing section, or on a database unit that differs between the
two files.
"""

import argparse
import collections
import re
import sys

CUT_NAME = re.compile(r'^(TopVia\d|Via\d|Cont)', re.IGNORECASE)


class DefError(Exception):
    pass


def tokens_of(text):
    # Parentheses stand apart from numbers in DEF, but be safe.
    return text.replace('(', ' ( ').replace(')', ' ) ').split()


def read_def(path):
    """Return units, via cut layers, nets and special nets of a DEF."""
    with open(path) as f:
        text = f.read()
    m = re.search(r'^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text, re.M)
    if not m:
        raise DefError(f'{path}: no UNITS DISTANCE MICRONS line')
    units = int(m.group(1))
    vias = read_vias(text)
    nets = read_section(path, text, 'NETS')
    special = read_section(path, text, 'SPECIALNETS')
    return units, vias, nets, special


def section_body(path, text, name):
    m = re.search(r'^\s*%s\s+(\d+)\s*;(.*?)^\s*END\s+%s\b' % (name, name),
                  text, re.M | re.S)
    if not m:
        raise DefError(f'{path}: no {name} section')
    return int(m.group(1)), m.group(2)


def read_vias(text):
    """Cut layer of each via that the DEF itself defines."""
    cuts = {}
    m = re.search(r'^\s*VIAS\s+\d+\s*;(.*?)^\s*END\s+VIAS\b', text, re.M | re.S)
    if not m:
        return cuts
    for stmt in m.group(1).split(';'):
        toks = stmt.split()
        if len(toks) < 2 or toks[0] != '-':
            continue
        name = toks[1]
        if '+ LAYERS' in ' '.join(toks):
            i = toks.index('LAYERS')
            cuts[name] = toks[i + 2]
            continue
        for i, t in enumerate(toks):
            if t == 'RECT' and i + 1 < len(toks) and CUT_NAME.match(toks[i + 1]):
                cuts[name] = toks[i + 1]
                break
    return cuts


def read_section(path, text, name):
    count, body = section_body(path, text, name)
    nets = {}
    for stmt in body.split(';'):
        toks = tokens_of(stmt)
        if not toks:
            continue
        if toks[0] != '-' or len(toks) < 2:
            raise DefError(f'{path}: {name}: cannot read statement '
                           f'starting {" ".join(toks[:6])!r}')
        nets[toks[1]] = read_routing(path, toks[1], toks[2:])
    if len(nets) != count:
        raise DefError(f'{path}: {name} declares {count} nets, holds {len(nets)}')
    return nets


def read_point(toks, i, last, path, net):
    """Read '( x y [ext] )' at toks[i]; '*' repeats the last coordinate."""
    if toks[i] != '(':
        raise DefError(f'{path}: net {net}: expected a point at {toks[i]!r}')
    j = toks.index(')', i)
    vals = toks[i + 1:j]
    if len(vals) not in (2, 3):
        raise DefError(f'{path}: net {net}: point {" ".join(vals)!r}')
    xy = []
    for k, v in enumerate(vals[:2]):
        if v == '*':
            if last is None:
                raise DefError(f'{path}: net {net}: "*" without a last point')
            xy.append(last[k])
        else:
            xy.append(int(v))
    return (xy[0], xy[1]), j + 1


ROUTE_KEYS = ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD')
SKIP_ONE = ('STYLE', 'TAPERRULE', 'MASK', 'SHAPE')


def read_routing(path, net, toks):
    """Multiset of routing items of one net: wires, patches and vias."""
    items = collections.Counter()
    i = 0
    n = len(toks)
    # Skip the connection list and properties up to the first routing key.
    while i < n:
        if toks[i] == '+' and i + 1 < n and toks[i + 1] in ROUTE_KEYS:
            break
        i += 1
    layer = None
    last = None
    while i < n:
        t = toks[i]
        if t == '+':
            key = toks[i + 1] if i + 1 < n else ''
            if key in ROUTE_KEYS:
                if i + 2 >= n:
                    raise DefError(f'{path}: net {net}: empty {key}')
                layer, last, i = toks[i + 2], None, i + 3
                # A special net's routing carries a width after the layer.
                if i < n and re.fullmatch(r'-?\d+', toks[i]):
                    i += 1
                continue
            if key in ('SHAPE', 'MASK', 'STYLE'):
                i += 3
                continue
            if key in ('RECT', 'POLYGON', 'VIA'):
                j = i + 2
                while j < n and toks[j] not in ('+', 'NEW'):
                    j += 1
                items[('shape', toks[i + 2] if key != 'VIA' else key,
                       tuple(toks[i + 1:j]))] += 1
                i = j
                continue
            # Properties (USE, WEIGHT, SOURCE, ...): skip to the next '+'.
            i += 2
            while i < n and toks[i] != '+':
                i += 1
            continue
        if t == 'NEW':
            if i + 1 >= n:
                raise DefError(f'{path}: net {net}: NEW without a layer')
            layer, last, i = toks[i + 1], None, i + 2
            if i < n and re.fullmatch(r'-?\d+', toks[i]):
                i += 1
            continue
        if layer is None:
            raise DefError(f'{path}: net {net}: {t!r} outside a routing statement')
        if t in SKIP_ONE:
            i += 2
            continue
        if t == 'TAPER':
            i += 1
            continue
        if t == '(':
            p, i = read_point(toks, i, last, path, net)
            if last is not None and p != last:
                a, b = sorted((last, p))
                items[('wire', layer, a, b)] += 1
            last = p
            continue
        if t == 'VIRTUAL':
            last, i = read_point(toks, i + 1, last, path, net)
            continue
        if t == 'RECT':
            if last is None:
                raise DefError(f'{path}: net {net}: RECT without a point')
            vals = toks[i + 2:i + 6]
            if toks[i + 1] != '(' or toks[i + 6] != ')':
                raise DefError(f'{path}: net {net}: cannot read RECT')
            items[('rect', layer, last, tuple(int(v) for v in vals))] += 1
            i += 7
            continue
        if re.fullmatch(r'[A-Za-z_][\w\[\]/.$-]*', t):
            if last is None:
                raise DefError(f'{path}: net {net}: via {t} without a point')
            items[('via', t, last)] += 1
            i += 1
            continue
        raise DefError(f'{path}: net {net}: cannot read {t!r}')
    return items


def item_layer(item, vias):
    if item[0] == 'shape' and item[1] == 'VIA':
        name = item[2][1]
    elif item[0] != 'via':
        return item[1]
    else:
        name = item[1]
    if name in vias:
        return vias[name]
    m = CUT_NAME.match(name)
    if not m:
        raise DefError(f'via {name}: cut layer unknown')
    # Keep the kit's spelling of the cut layer (Via1, TopVia1, Cont).
    cut = m.group(1)
    return cut[0].upper() + cut[1:] if not cut.lower().startswith('topvia') \
        else 'TopVia' + cut[-1]


def length(item, units):
    if item[0] != 'wire':
        return 0.0
    (x0, y0), (x1, y1) = item[2], item[3]
    return (abs(x1 - x0) + abs(y1 - y0)) / units


def main():
    ap = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    ap.add_argument('start')
    ap.add_argument('changed')
    ap.add_argument('--out')
    args = ap.parse_args()
    try:
        u0, v0, n0, s0 = read_def(args.start)
        u1, v1, n1, s1 = read_def(args.changed)
        if u0 != u1:
            raise DefError(f'database units differ: {u0} and {u1}')
        vias = dict(v0)
        vias.update(v1)
        per_layer = collections.defaultdict(lambda: [0.0, 0.0, 0, 0, 0, 0])
        changed = []
        for name in sorted(set(n0) | set(n1)):
            a = n0.get(name, collections.Counter())
            b = n1.get(name, collections.Counter())
            if a == b:
                continue
            changed.append(name)
            for sign, diff in ((0, a - b), (1, b - a)):
                for item, k in diff.items():
                    row = per_layer[item_layer(item, vias)]
                    if item[0] == 'wire':
                        row[sign] += k * length(item, u0)
                    elif item[0] == 'via':
                        row[2 + sign] += k
                    else:
                        row[4 + sign] += k
        special = sorted(name for name in set(s0) | set(s1)
                         if s0.get(name) != s1.get(name))
    except (DefError, OSError, ValueError, IndexError) as e:
        print(f'eco_layers: FAIL, {e}', file=sys.stderr)
        return 1

    lines = [f'start   {args.start}', f'changed {args.changed}',
             f'nets: {len(n1)} in the changed layout, {len(changed)} with '
             f'changed routing, {len(set(n1) - set(n0))} new, '
             f'{len(set(n0) - set(n1))} gone',
             f'special nets with changed routing: {len(special)}'
             + (f' ({", ".join(special)})' if special else ''),
             '',
             f'{"layer":<10} {"wire added um":>14} {"wire removed um":>16} '
             f'{"vias added":>11} {"vias removed":>13} {"patches +/-":>12}']
    order = ['Cont', 'Metal1', 'Via1', 'Metal2', 'Via2', 'Metal3', 'Via3',
             'Metal4', 'Via4', 'Metal5', 'TopVia1', 'TopMetal1', 'TopVia2',
             'TopMetal2']
    layers = sorted(per_layer, key=lambda l: (order.index(l) if l in order
                                              else len(order), l))
    for l in layers:
        r = per_layer[l]
        lines.append(f'{l:<10} {r[1]:>14.2f} {r[0]:>16.2f} {r[3]:>11d} '
                     f'{r[2]:>13d} {r[5]:>5d}/{r[4]:<6d}')
    lines.append('')
    lines.append('layers changed: ' + (', '.join(layers) if layers else 'none'))
    report = '\n'.join(lines) + '\n'
    if args.out:
        with open(args.out, 'w') as f:
            f.write(report)
    sys.stdout.write(report)
    return 0


if __name__ == '__main__':
    sys.exit(main())
