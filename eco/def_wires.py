#!/usr/bin/env python3
"""Wires of the signal nets of two DEF files of one block.

compare: sorts every signal net of the ECO's DEF against the frozen DEF into
  kept (its routing statements are the same, as a set) or rewired, and gives
  the cause of each rewired net: a new net, its pins changed, a cell on it
  moved or changed its pin layout, or none of these (the router's own choice).
  A Vt twin in place (the same cell name but for the _L, _R or _SL suffix) has
  the same pin layout, so it is no cause. A net with a non-default rule in the
  ECO's DEF is routed again by the ECO (flow/eco_route.tcl) and counted apart;
  so is, with --cell-lef, a net whose M1 or M2 wire lay over (within 60 DEF
  units of) a new, moved or resized cell, which the ECO rewires too. A net
  whose routing statements all stay and to which the router only added
  patches (RECT) is counted apart as kept with patches, and does not fail.
  With --routed-again, the nets that a further pass of the ECO routed again
  because they were named in, or lay near, a violation the route left
  (eco/ripup_pass.tcl) are counted apart as well.
  Exit status 1 when a signal net with two or more pins has no wire at all
  (an open that the detailed router passes over when the net has no guide),
  or when any other net whose cells and pins are unchanged was rewired,
  unless --allow-rewired says how many may be.

ndr-spacing: the wire segments of every rewired or new net against those of
  the kept nets with a non-default rule: a segment nearer than the rule's
  spacing on the same layer fails. Vias are not checked. (The ECO's round
  over kept wires routes every net with a rule again, so it keeps none.)

wire-rc: writes set_wire_rc commands whose capacitance is the platform's wire
  capacitance scaled by the change of the per-layer capacitance, weighted by
  the length of wire on each layer in the DEF (signal and clock nets apart).

Only the NETS section is read (SPECIALNETS are the supply grid).
"""

import argparse
import collections
import gzip
import re
import sys

VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail(message):
    print(f"def_wires: {message}", file=sys.stderr)
    sys.exit(2)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def sections(path):
    """Return (units, components text, nets text) of a DEF file."""
    units = None
    comps, nets, ndrs = [], [], []
    where = None
    with open_text(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if where is None:
                if word == "UNITS":
                    units = int(line.split()[3])
                elif word == "COMPONENTS":
                    where = comps
                elif word == "NETS":
                    where = nets
                elif word == "NONDEFAULTRULES":
                    where = ndrs
                continue
            if word == "END":
                where = None
                continue
            where.append(line)
    if units is None:
        fail(f"{path}: no UNITS line")
    if not comps:
        fail(f"{path}: no COMPONENTS section")
    if not nets:
        fail(f"{path}: no NETS section")
    NDR_TEXT[path] = "".join(ndrs)
    return units, "".join(comps), "".join(nets)


NDR_TEXT = {}


def nondefault_rules(path):
    """rule -> layer -> (width, spacing) in DEF units."""
    rules = {}
    for statement in NDR_TEXT.get(path, "").split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            fail(f"{path}: non-default rule not understood: {statement.strip()[:80]}")
        current = rules.setdefault(tokens[1], {})
        for group in " ".join(tokens[2:]).split("+"):
            words = group.split()
            if len(words) >= 2 and words[0] == "LAYER":
                values = dict(zip(words[2::2], words[3::2]))
                if "WIDTH" in values and "SPACING" in values:
                    current[words[1]] = (int(values["WIDTH"]), int(values["SPACING"]))
    return rules


def components(text, path):
    result = {}
    for statement in text.split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            fail(f"{path}: component statement not understood: {statement.strip()[:80]}")
        name, master = tokens[1], tokens[2]
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                place = (tokens[index + 2], tokens[index + 3], tokens[index + 5])
        result[name] = (master, place)
    return result


def expand(statement, path, net):
    """Normalize one routing statement: '*' coordinates are filled in."""
    out = []
    last = None
    index = 0
    tokens = statement
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            point = tokens[index + 1:close]
            if len(point) < 2:
                fail(f"{path}: net {net}: point not understood: {' '.join(tokens)}")
            if out and out[-1] == "RECT":
                out.append("(" + " ".join(point) + ")")
            else:
                x = last[0] if point[0] == "*" and last else point[0]
                y = last[1] if point[1] == "*" and last else point[1]
                if "*" in (x, y):
                    fail(f"{path}: net {net}: '*' without a point before it")
                last = (x, y)
                out.append("(" + " ".join([x, y] + point[2:]) + ")")
            index = close + 1
            continue
        out.append(token)
        index += 1
    return " ".join(out)


def segments(shape):
    """Layer and length (DEF units) of the wire segments of a statement."""
    tokens = shape.split()
    if not tokens:
        return None, 0
    layer = tokens[0]
    points = [tuple(int(v) for v in t.strip("()").split()[:2])
              for t in re.findall(r"\([^)]*\)", shape)]
    if "RECT" in tokens or "VIRTUAL" in tokens:
        return layer, 0
    length = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        length += abs(x1 - x0) + abs(y1 - y0)
    return layer, length


def nets(text, path):
    result = {}
    for statement in text.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            fail(f"{path}: net statement not understood: {statement.strip()[:80]}")
        name = tokens[1]
        index = 2
        pins = []
        while index < len(tokens) and tokens[index] == "(":
            close = tokens.index(")", index)
            pins.append(" ".join(tokens[index + 1:close]))
            index = close + 1
        use = "SIGNAL"
        rule = None
        routes = []
        current = None
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                key = tokens[index + 1] if index + 1 < len(tokens) else ""
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    current = []
                    routes.append(current)
                    index += 2
                    continue
                current = None
                if key == "USE":
                    use = tokens[index + 2]
                elif key == "NONDEFAULTRULE":
                    rule = tokens[index + 2]
                index += 2
                continue
            if token == "NEW" and current is not None:
                current = []
                routes.append(current)
                index += 1
                continue
            if current is not None:
                current.append(token)
            index += 1
        shapes = sorted(expand(route, path, name) for route in routes if route)
        result[name] = (tuple(sorted(pins)), use, shapes)
        if rule:
            RULES_OF[(path, name)] = rule
    return result


RULES_OF = {}


def read(path):
    units, comp_text, net_text = sections(path)
    return units, components(comp_text, path), nets(net_text, path)


def base(master):
    return VT.sub("", master)


def cell_sizes(paths, units):
    """Width and height (DEF units) of every MACRO of the cell LEFs."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (round(float(words[1]) * units), round(float(words[3]) * units))
    if not sizes:
        fail(f"no cell sizes in {', '.join(paths)}")
    return sizes


def over_cells(shapes, boxes, bloat):
    """True if a statement on M1 or M2 of the net (a wire, a via, a patch)
    comes within bloat of a box (the footprint of a changed cell)."""
    for shape in shapes:
        tokens = shape.split()
        if not tokens or tokens[0] not in ("M1", "M2"):
            continue
        points = [tuple(int(v) for v in t.strip("()").split()[:2])
                  for t in re.findall(r"\([^)]*\)", shape)]
        if "RECT" in tokens:
            points = points[:1]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        if not xs:
            continue
        lo_x, hi_x, lo_y, hi_y = min(xs) - bloat, max(xs) + bloat, min(ys) - bloat, max(ys) + bloat
        for x1, y1, x2, y2 in boxes:
            if lo_x < x2 and x1 < hi_x and lo_y < y2 and y1 < hi_y:
                return True
    return False


def compare(args):
    units_a, comps_a, nets_a = read(args.frozen)
    units_b, comps_b, nets_b = read(args.eco)
    if units_a != units_b:
        fail(f"DEF units differ: {units_a} and {units_b}")
    sizes = cell_sizes(args.cell_lef, units_b) if args.cell_lef else None
    changed_cells = {}
    for name, (master, place) in comps_b.items():
        if FILL.match(master):
            continue
        if name not in comps_a:
            changed_cells[name] = "new cell"
            continue
        master_a, place_a = comps_a[name]
        if place != place_a:
            changed_cells[name] = "cell moved"
        elif base(master) != base(master_a):
            changed_cells[name] = "cell resized"
    footprints = []
    if sizes:
        for name in changed_cells:
            master, place = comps_b[name]
            if master not in sizes or place is None:
                continue
            width, height = sizes[master]
            x, y = int(place[0]), int(place[1])
            if place[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            footprints.append((x, y, x + width, y + height))
    counts = collections.Counter()
    kept_with_cause = collections.Counter()
    own = []
    opens = []
    again = set()
    for path in args.routed_again:
        with open(path) as handle:
            again.update(line.strip() for line in handle if line.strip())
    for name, (pins, use, shapes) in sorted(nets_b.items()):
        if use in ("POWER", "GROUND"):
            continue
        if not shapes and len(pins) < 2:
            counts["no wire (fewer than two pins)"] += 1
            continue
        if not shapes:
            opens.append(name)
            counts["no wire although two or more pins (open)"] += 1
            continue
        if name not in nets_a:
            cause = "new net"
        else:
            pins_a, _, shapes_a = nets_a[name]
            if pins != pins_a:
                cause = "pins changed"
            else:
                causes = sorted({changed_cells[pin.split()[0]] for pin in pins
                                 if pin.split()[0] in changed_cells})
                cause = causes[0] if causes else None
            if shapes == shapes_a:
                counts["kept"] += 1
                if cause:
                    kept_with_cause[cause] += 1
                continue
        if cause is None and name in nets_a and set(nets_a[name][2]) < set(shapes) and all(
                "RECT" in extra.split() for extra in set(shapes) - set(nets_a[name][2])):
            counts["kept, with patches (RECT) added by the router"] += 1
            continue
        if cause is None and (args.eco, name) in RULES_OF:
            cause = "non-default rule, routed again"
        if cause is None and footprints and over_cells(nets_a[name][2], footprints, 60):
            cause = "wire on M1 or M2 over a changed cell"
        if cause is None and name in again:
            cause = "near a violation the route left, routed again by a further pass"
        if cause is None:
            cause = "router's own choice"
            own.append(name)
        counts[f"rewired: {cause}"] += 1
    removed = [n for n, (_, use, _) in nets_a.items() if n not in nets_b and use not in ("POWER", "GROUND")]
    print(f"signal nets in the ECO DEF: {sum(counts.values())}")
    for key in sorted(counts):
        print(f"  {key}: {counts[key]}")
    for key in sorted(kept_with_cause):
        print(f"  kept although {key}: {kept_with_cause[key]}")
    print(f"  removed nets (in the frozen DEF only): {len(removed)}")
    print(f"cells changed (not Vt twins in place): " + ", ".join(
        f"{k} {v}" for k, v in sorted(collections.Counter(changed_cells.values()).items())))
    if args.list_own:
        with open(args.list_own, "w") as handle:
            handle.write("".join(f"{n}\n" for n in own))
    allowed = args.allow_rewired
    if opens:
        print(f"def_wires: FAIL, {len(opens)} signal nets with two or more pins have no wire: "
              + " ".join(opens[:10]))
        return 1
    if len(own) > allowed:
        print(f"def_wires: FAIL, {len(own)} nets whose cells and pins are unchanged were rewired "
              f"(allowed {allowed})")
        return 1
    print(f"def_wires: PASS, {len(own)} nets whose cells and pins are unchanged were rewired "
          f"(allowed {allowed})")
    return 0


def lef_widths(path, units):
    """Default width of each routing layer of a technology LEF, DEF units."""
    widths = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
            elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = round(float(words[1]) * units)
    if not widths:
        fail(f"{path}: no layer widths")
    return widths


def rects(shape, width, units_ext=None):
    """Rectangles of the wire segments of one routing statement."""
    tokens = shape.split()
    if not tokens or "RECT" in tokens or "VIRTUAL" in tokens:
        return []
    points = []
    for text in re.findall(r"\(([^)]*)\)", shape):
        values = [int(v) for v in text.split()]
        ext = values[2] if len(values) > 2 else width // 2
        points.append((values[0], values[1], ext))
    half = width // 2
    out = []
    for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
        if y0 == y1:
            lo, hi = (x0 - e0, x1 + e1) if x0 <= x1 else (x1 - e1, x0 + e0)
            out.append((lo, y0 - half, hi, y0 + half))
        else:
            lo, hi = (y0 - e0, y1 + e1) if y0 <= y1 else (y1 - e1, y0 + e0)
            out.append((x0 - half, lo, x0 + half, hi))
    return out


def ndr_spacing(args):
    units_a, _, nets_a = read(args.frozen)
    units, _, nets_b = read(args.eco)
    rules = nondefault_rules(args.eco)
    widths = lef_widths(args.tech_lef, units)
    grid = 2 * units
    kept_ndr = collections.defaultdict(list)
    checked = 0
    for name, (pins, use, shapes) in nets_b.items():
        rule = RULES_OF.get((args.eco, name))
        if rule is None or name not in nets_a or nets_a[name][2] != shapes:
            continue
        if rule not in rules:
            fail(f"{args.eco}: net {name} has rule {rule}, which is not defined")
        checked += 1
        for shape in shapes:
            layer = shape.split()[0]
            if "TAPER" in shape.split() or layer not in rules[rule]:
                continue
            width, spacing = rules[rule][layer]
            for box in rects(shape, width):
                for gx in range(int((box[0] - spacing) // grid), int((box[2] + spacing) // grid) + 1):
                    for gy in range(int((box[1] - spacing) // grid), int((box[3] + spacing) // grid) + 1):
                        kept_ndr[(layer, gx, gy)].append((box, spacing, name))
    misses = []
    rewired = 0
    for name, (pins, use, shapes) in nets_b.items():
        if use in ("POWER", "GROUND") or (name in nets_a and nets_a[name][2] == shapes):
            continue
        rewired += 1
        rule = RULES_OF.get((args.eco, name))
        for shape in shapes:
            layer = shape.split()[0]
            if layer not in widths:
                continue
            width = rules[rule][layer][0] if rule and layer in rules.get(rule, {}) and "TAPER" not in shape.split() else widths[layer]
            for box in rects(shape, width):
                seen = set()
                for gx in range(int(box[0] // grid), int(box[2] // grid) + 1):
                    for gy in range(int(box[1] // grid), int(box[3] // grid) + 1):
                        for other, spacing, owner in kept_ndr.get((layer, gx, gy), ()):
                            if owner == name or (owner, other) in seen:
                                continue
                            seen.add((owner, other))
                            dx = max(0, other[0] - box[2], box[0] - other[2])
                            dy = max(0, other[1] - box[3], box[1] - other[3])
                            distance = (dx * dx + dy * dy) ** 0.5
                            if distance < spacing:
                                misses.append((distance / units, spacing / units, layer, name, owner))
    print(f"kept nets with a non-default rule: {checked}; rewired or new nets: {rewired}")
    for distance, spacing, layer, name, owner in sorted(misses)[:args.top]:
        print(f"  {layer}: {name} at {distance:.3f} um of {owner} (rule spacing {spacing:.3f} um)")
    if misses:
        print(f"def_wires: FAIL, {len(misses)} wire segments of rewired nets nearer to a kept net "
              f"than its non-default spacing")
        return 1
    print("def_wires: PASS, no wire segment of a rewired net nearer to a kept net than its non-default spacing")
    return 0


RC = re.compile(r"^set_layer_rc\s+-layer\s+(M\d+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
WIRE = re.compile(r"^set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")


def read_rc(path):
    layers, wires = {}, {}
    with open(path) as handle:
        for line in handle:
            match = RC.match(line)
            if match:
                layers[match.group(1)] = float(match.group(3))
            match = WIRE.match(line)
            if match:
                wires[match.group(1)] = (match.group(2), float(match.group(3)))
    if not layers or set(wires) != {"signal", "clock"}:
        fail(f"{path}: set_layer_rc or set_wire_rc -signal/-clock lines missing")
    return layers, wires


def wire_rc(args):
    _, _, nets_a = read(args.frozen)
    lengths = {"signal": collections.Counter(), "clock": collections.Counter()}
    for name, (pins, use, shapes) in nets_a.items():
        kind = "clock" if use == "CLOCK" else "signal"
        if use in ("POWER", "GROUND"):
            continue
        for shape in shapes:
            layer, length = segments(shape)
            if length:
                lengths[kind][layer] += length
    before, wires = read_rc(args.platform_rc)
    after, _ = read_rc(args.updated_rc)
    lines = [f"# Generated by eco/def_wires.py wire-rc from {args.frozen}: the platform's",
             "# wire capacitance scaled by the change of each layer's capacitance, weighted",
             "# by the length of wire on the layer in the frozen route. Do not edit."]
    for kind in ("signal", "clock"):
        total = sum(lengths[kind].values())
        if total == 0:
            fail(f"{args.frozen}: no {kind} wire")
        missing = [layer for layer in lengths[kind] if layer not in before or layer not in after]
        if missing:
            fail(f"no set_layer_rc for {' '.join(missing)}")
        old = sum(length * before[layer] for layer, length in lengths[kind].items())
        new = sum(length * after[layer] for layer, length in lengths[kind].items())
        factor = new / old
        resistance, capacitance = wires[kind]
        share = ", ".join(f"{layer} {100.0 * length / total:.1f}%"
                          for layer, length in sorted(lengths[kind].items()))
        lines.append(f"# {kind}: wire on {share}; capacitance factor {factor:.5f}")
        lines.append(f"set_wire_rc -{kind} -resistance {resistance} -capacitance {capacitance * factor:.6E}")
        print(lines[-2][2:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("compare")
    one.add_argument("--frozen", required=True)
    one.add_argument("--eco", required=True)
    one.add_argument("--allow-rewired", type=int, default=0)
    one.add_argument("--cell-lef", action="append", default=[],
                     help="cell LEF for the footprints of changed cells (repeat for each); a net whose "
                          "M1 or M2 wire lies over one is counted apart, as the ECO rewires it")
    one.add_argument("--routed-again", action="append", default=[],
                     help="file of the names of the nets that a further pass of the ECO routed again")
    one.add_argument("--list-own", help="file for the names of the nets the router rewired by its own choice")
    two = sub.add_parser("wire-rc")
    two.add_argument("--frozen", required=True)
    two.add_argument("--platform-rc", required=True)
    two.add_argument("--updated-rc", required=True)
    two.add_argument("--out", required=True)
    three = sub.add_parser("ndr-spacing")
    three.add_argument("--frozen", required=True)
    three.add_argument("--eco", required=True)
    three.add_argument("--tech-lef", required=True)
    three.add_argument("--top", type=int, default=10)
    args = parser.parse_args()
    return {"compare": compare, "wire-rc": wire_rc, "ndr-spacing": ndr_spacing}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
