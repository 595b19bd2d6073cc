#!/usr/bin/env python3
"""Read a report of the detailed router's own check (eco/check_drc.tcl)
against the DEF that it checked (check-2, runs/route_eco.rst).

  gaps REPORT          group the violations at the places where the check
                       reads a spacing fault of one net alone (a gap between
                       two shapes of the same net), and list the rest
  shapes DEF X1 Y1 X2 Y2
                       count, in a box given in um, the M2 wires of 36 nm
                       whose two ends carry vias (the via-wire-via shape
                       found at those gaps)

A report line that is not understood, or a report with no violation, ends
the run with status 1.
"""
import re
import sys


def read_report(path):
    viol = []
    kind = srcs = None
    with open(path) as f:
        for number, line in enumerate(f, 1):
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif "srcs:" in line:
                srcs = tuple(line.split("srcs:")[1].split())
            elif "bbox" in line:
                found = re.findall(r"-?\d+\.\d+", line.split("=", 1)[1])
                if len(found) < 4 or kind is None or srcs is None:
                    sys.exit(f"{path}:{number}: not understood: {line.strip()}")
                x1, y1, x2, y2 = map(float, found[:4])
                viol.append((kind, srcs, x1, y1, x2, y2, line.split()[-1]))
                kind = srcs = None
            elif line.strip():
                sys.exit(f"{path}:{number}: not understood: {line.strip()}")
    if not viol:
        sys.exit(f"{path}: no violation read")
    return viol


def gaps(path):
    viol = read_report(path)
    places = [v for v in viol if v[0] == "Metal Spacing" and len(v[1]) == 1]
    near, rest = 0, []
    for v in viol:
        if any(g[6] == v[6] and g[1] == v[1] and abs(g[2] - v[2]) < 0.04 and abs(g[3] - v[3]) < 0.04
               for g in places):
            near += 1
        else:
            rest.append(v)
    print(f"violations: {len(viol)}")
    print(f"places with a spacing fault of one net alone: {len(places)}")
    print(f"violations at those places (same net and layer, within 40 nm): {near}")
    print("the rest:")
    for kind, srcs, x1, y1, x2, y2, layer in rest:
        print(f"  {kind} on {layer} at ({x1:.3f}, {y1:.3f}) - ({x2:.3f}, {y2:.3f}): {' '.join(srcs)}")


def shapes(path, box):
    x1, y1, x2, y2 = (float(v) * 1000 for v in box)
    counts = {}
    segs, vias = [], {}

    def flush():
        for a, b, c, d in segs:
            ends = (tuple(sorted(vias.get((a, b), ()))), tuple(sorted(vias.get((c, d), ()))))
            counts[ends] = counts.get(ends, 0) + 1

    in_nets = False
    with open(path) as f:
        for line in f:
            if line.startswith("NETS"):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                flush()
                break
            s = line.strip()
            if s.startswith("- "):
                flush()
                segs, vias = [], {}
            m = re.match(r"(?:\+ ROUTED|NEW) (M\d) \( (\d+) (\d+) \) (\( (\S+) (\S+)(?: \d+)? \)\s*)?(\S*)", s)
            if not m:
                continue
            layer, a, b, _, c, d, rest = m.groups()
            a, b = int(a), int(b)
            if c is None:
                if rest.startswith("VIA"):
                    vias.setdefault((a, b), set()).add(rest)
                continue
            c = a if c == "*" else int(c)
            d = b if d == "*" else int(d)
            if layer == "M2" and abs(c - a) + abs(d - b) == 36 and x1 <= a <= x2 and y1 <= b <= y2:
                segs.append((a, b, c, d))
    if not in_nets:
        sys.exit(f"{path}: no NETS section")
    both = sum(n for (ea, eb), n in counts.items() if ea and eb)
    print(f"M2 wires of 36 nm in the box: {sum(counts.values())}")
    print(f"with vias at both ends: {both}")
    for (ea, eb), n in sorted(counts.items(), key=lambda kv: -kv[1]):
        print(f"  {n:6d}  {'+'.join(ea) or '-'} .. {'+'.join(eb) or '-'}")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "gaps":
        gaps(sys.argv[2])
    elif len(sys.argv) == 7 and sys.argv[1] == "shapes":
        shapes(sys.argv[2], sys.argv[3:7])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
