#!/usr/bin/env python3
"""How much the route moves the slew of a net, from two outputs of
scripts/net_slews.tcl: one with estimated parasitics (the stage) and one with
extracted ones (sign-off). A net is compared where its driver cell and its
load pins are the same in both. The margin that a repair at the stage needs
for the slew limit is the largest rise among the nets whose estimated slew
lies in the window below the limit, as a percentage of the limit (the unit of
repair_design -slew_margin).

usage: slew_moves.py --stage STAGE.tsv --final FINAL.tsv [--limit 320]
                     [--window 160] [--nets NAMES.txt] [--label TEXT]
With --nets, only the nets named in the file (one a line) are compared, such
as the nets that an ECO round rewired.
An unreadable line or an empty comparison fails (exit 1).
"""
import argparse
import math
import sys


def read(path):
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"FAIL {path}:{number}: {len(fields)} fields, not 4")
            try:
                slew = float(fields[3])
            except ValueError:
                sys.exit(f"FAIL {path}:{number}: slew {fields[3]!r} is not a number")
            nets[fields[0]] = (fields[1], fields[2], slew)
    if not nets:
        sys.exit(f"FAIL {path}: no nets")
    return nets


def quantile(values, q):
    if not values:
        return None
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(math.ceil(q * len(ordered))) - 1)]


def fmt(value):
    return "-" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--limit", type=float, default=320.0)
    parser.add_argument("--window", type=float, default=160.0)
    parser.add_argument("--nets")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    stage = read(args.stage)
    final = read(args.final)
    if args.nets:
        try:
            with open(args.nets) as handle:
                names = {line.strip() for line in handle if line.strip()}
        except OSError as error:
            sys.exit(f"FAIL {args.nets}: {error}")
        if not names:
            sys.exit(f"FAIL {args.nets}: no net named")
        stage = {net: row for net, row in stage.items() if net in names}
        if not stage:
            sys.exit(f"FAIL none of the {len(names)} nets of {args.nets} is in {args.stage}")
    same = changed = 0
    rises = []
    window = []
    for net, (driver, loads, slew) in stage.items():
        if net not in final:
            continue
        if final[net][:2] != (driver, loads):
            changed += 1
            continue
        same += 1
        rise = final[net][2] - slew
        rises.append(rise)
        if args.window <= slew <= args.limit:
            window.append((rise, net, slew, final[net][2]))
    if not same:
        sys.exit("FAIL no net with the same driver and loads in both")
    print(f"slew moved {args.label}: {len(stage)} nets at the stage, {len(final)} at sign-off, "
          f"{same} with the same driver and loads, {changed} changed, {len(stage) - same - changed} gone")
    print(f"all compared nets: rise p50 {fmt(quantile(rises, 0.5))} p99 {fmt(quantile(rises, 0.99))} "
          f"p99.9 {fmt(quantile(rises, 0.999))} max {fmt(max(rises))} ps")
    over = sum(1 for net, (d, l, s) in final.items() if s > args.limit)
    print(f"nets over the {args.limit:.0f} ps limit at sign-off: {over}")
    if not window:
        print(f"window {args.window:.0f} to {args.limit:.0f} ps at the stage: no nets; margin not derived")
        return 1
    worst = max(window)
    values = [w[0] for w in window]
    margin = max(0.0, worst[0])
    print(f"window {args.window:.0f} to {args.limit:.0f} ps at the stage: {len(window)} nets, rise p50 "
          f"{fmt(quantile(values, 0.5))} p99 {fmt(quantile(values, 0.99))} max {fmt(worst[0])} ps "
          f"({worst[1]}: {worst[2]:.2f} -> {worst[3]:.2f})")
    print(f"margin: {margin:.2f} ps = {100.0 * margin / args.limit:.2f}% of the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
