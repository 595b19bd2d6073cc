#!/usr/bin/env python3
"""Summary of a detailed router's DRC report (-output_drc) by rule, layer,
the kind of the nets it names and place.

--nets names a file of lines 'net kind rule guides' (kind: rewired, unwired
or kept; rule: ndr or -), written by the ECO's route before the router ran;
each violation is then sorted by the kinds of the nets it names, a net with a
non-default rule marked '+ndr'. Exit status 2 on a line it does not read.
"""

import argparse
import collections
import re
import sys

HEAD = re.compile(r"^violation type: (.+)$")
SRCS = re.compile(r"^\s*srcs:(.*)$")
BOX = re.compile(r"^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")


def key(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--nets")
    parser.add_argument("--bin", type=float, default=20.0, help="side of a place bin in um")
    parser.add_argument("--top", type=int, default=8)
    args = parser.parse_args()

    kinds = {}
    if args.nets:
        with open(args.nets) as handle:
            for line in handle:
                parts = line.split()
                if len(parts) != 4:
                    print(f"drc_summary: {args.nets}: line not read: {line.strip()}", file=sys.stderr)
                    return 2
                kinds[key(parts[0])] = parts[1] + ("+ndr" if parts[2] == "ndr" else "")

    rules = collections.Counter()
    sources = collections.Counter()
    cross = collections.Counter()
    places = collections.Counter()
    nets = collections.Counter()
    total = 0
    current = None
    with open(args.report) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = HEAD.match(line)
            if match:
                current = {"type": match.group(1), "srcs": []}
                continue
            match = SRCS.match(line)
            if match and current is not None:
                current["srcs"] = match.group(1).split()
                continue
            match = BOX.match(line)
            if match and current is not None:
                x0, y0, x1, y1 = (float(v) for v in match.groups()[:4])
                layer = match.group(5)
                total += 1
                rules[(current["type"], layer)] += 1
                labels = []
                for src in current["srcs"]:
                    kind, _, name = src.partition(":")
                    if kind == "net":
                        nets[name] += 1
                        labels.append(kinds.get(key(name), "net?") if kinds else "net")
                    else:
                        labels.append(kind)
                label = " + ".join(sorted(labels)) or "(none)"
                sources[label] += 1
                cross[(label, current["type"], layer)] += 1
                places[(int(x0 // args.bin), int(y0 // args.bin))] += 1
                current = None
                continue
            print(f"drc_summary: {args.report}:{number}: line not read: {line.rstrip()}", file=sys.stderr)
            return 2

    print(f"violations: {total}")
    print("by rule and layer:")
    for (rule, layer), count in rules.most_common():
        print(f"  {count:9d}  {rule} on {layer}")
    print("by the objects named (net kinds from the route's list):")
    for label, count in sources.most_common():
        print(f"  {count:9d}  {label}")
    print(f"by the objects named, rule and layer, the {args.top * 2} largest:")
    for (label, rule, layer), count in cross.most_common(args.top * 2):
        print(f"  {count:9d}  {label}: {rule} on {layer}")
    print(f"places ({args.bin:g} um bins, {len(places)} bins with violations), the {args.top} with most:")
    for (bx, by), count in places.most_common(args.top):
        print(f"  {count:9d}  x {bx * args.bin:g} to {(bx + 1) * args.bin:g}, y {by * args.bin:g} to {(by + 1) * args.bin:g} um")
    print(f"nets named: {len(nets)}, the {args.top} named most:")
    for name, count in nets.most_common(args.top):
        print(f"  {count:9d}  {name} ({kinds.get(key(name), '-')})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
