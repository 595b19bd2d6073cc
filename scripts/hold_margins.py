#!/usr/bin/env python3
"""Hold slack lost between a stage and sign-off, per class of endpoint.

usage: hold_margins.py --stage STAGE.tsv --final FINAL.tsv [--label TEXT]
                       [--window LOW HIGH]

Both files come from scripts/hold_hops.tcl at one corner: STAGE at the tree
(placement estimate) or the global route, FINAL on the routed database with
the extracted parasitics of sign-off. For every endpoint in both, the loss
is the stage's slack less the final one. The classes are those of the
flow's hold repair (flow/hooks/hold_repair.tcl): SI near (a scan hop whose
flops' leaves meet within two levels of the clock tree), SI far (further
apart, or from a scan port), and func (every other data pin of a register,
an SRAM input or an output port). A table gives each class's count, loss
quantiles and maximum over all endpoints and over those whose stage slack
lay inside the window (the endpoints that a margin at the window's foot
decides), the least final slack, and the margin that the window's largest
loss gives, rounded up to the picosecond. Hops are also counted by tree
depth, and the SI hops' skew (capture less launch, late arrivals) at the
stage is summarised. Exits 1 when a file is missing, a line does not parse,
or the two files share no endpoint.
"""
import argparse
import math
import sys

FIELDS = ["class", "endpoint", "slack_ps", "launch", "capture", "launch_clk_ps", "capture_clk_ps",
          "hold_buffers", "other_buffers", "same_leaf", "distance_um", "tree_depth"]


def read(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"FAIL {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != FIELDS:
            sys.exit(f"FAIL {path}: not a hold_hops table")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(FIELDS):
                sys.exit(f"FAIL {path}:{number}: {len(fields)} fields")
            row = dict(zip(FIELDS, fields))
            try:
                row["slack_ps"] = float(row["slack_ps"])
                if row["class"] == "SI":
                    row["tree_depth"] = int(row["tree_depth"])
            except ValueError:
                sys.exit(f"FAIL {path}:{number}: unparsed number")
            rows[row["endpoint"]] = row
    if not rows:
        sys.exit(f"FAIL {path}: no endpoint")
    return rows


def quantile(values, q):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, math.ceil(q * len(ordered)) - 1))
    return ordered[index]


def repair_class(row):
    if row["class"] != "SI":
        return "func"
    return "SI near" if 0 <= row["tree_depth"] <= 2 else "SI far"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--window", nargs=2, type=float, default=[20.0, 30.0])
    args = parser.parse_args()
    stage = read(args.stage)
    final = read(args.final)
    common = sorted(set(stage) & set(final))
    if not common:
        sys.exit("FAIL no endpoint in both files")
    low, high = args.window
    print(f"hold slack lost {args.label}: {len(common)} endpoints in both, "
          f"{len(set(stage) - set(final))} at the stage only, {len(set(final) - set(stage))} final only;"
          f" window {low:g} to {high:g} ps at the stage")
    print(f"{'class':8s} {'count':>6s} {'p50':>6s} {'p99':>6s} {'max':>6s} | {'window':>6s} {'p99':>6s}"
          f" {'p99.9':>6s} {'max':>6s} {'margin':>6s} | {'least final':>11s}")
    groups = {}
    for endpoint in common:
        groups.setdefault(repair_class(stage[endpoint]), []).append(endpoint)
    for name in ("SI near", "SI far", "func"):
        endpoints = groups.get(name, [])
        if not endpoints:
            continue
        losses = [stage[e]["slack_ps"] - final[e]["slack_ps"] for e in endpoints]
        inside = [stage[e]["slack_ps"] - final[e]["slack_ps"] for e in endpoints
                  if low <= stage[e]["slack_ps"] <= high]
        least = min(final[e]["slack_ps"] for e in endpoints)
        window = (f"{len(inside):6d} {quantile(inside, 0.99):6.2f} {quantile(inside, 0.999):6.2f} {max(inside):6.2f}"
                  f" {math.ceil(max(inside)):6d}") if inside else f"{0:6d} {'-':>6s} {'-':>6s} {'-':>6s} {'-':>6s}"
        print(f"{name:8s} {len(endpoints):6d} {quantile(losses, 0.5):6.2f} {quantile(losses, 0.99):6.2f}"
              f" {max(losses):6.2f} | {window} | {least:11.2f}")
    print("SI hops by tree depth (depth: hops, window hops, largest window loss)")
    depths = {}
    for endpoint in common:
        row = stage[endpoint]
        if row["class"] == "SI":
            depths.setdefault(row["tree_depth"], []).append(endpoint)
    parts = []
    for depth in sorted(depths):
        inside = [stage[e]["slack_ps"] - final[e]["slack_ps"] for e in depths[depth]
                  if low <= stage[e]["slack_ps"] <= high]
        parts.append(f"{depth}: {len(depths[depth])}, {len(inside)}, {max(inside):.1f}" if inside
                     else f"{depth}: {len(depths[depth])}, 0, -")
    print("  " + "; ".join(parts))
    skews = []
    for endpoint in common:
        row = stage[endpoint]
        if row["class"] == "SI" and row["launch_clk_ps"] != "-" and row["capture_clk_ps"] != "-":
            skews.append(float(row["capture_clk_ps"]) - float(row["launch_clk_ps"]))
    if skews:
        late = sum(1 for s in skews if s > 0)
        print(f"SI hop skew at the stage (capture less launch, ps): {len(skews)} hops, p10 {quantile(skews, 0.1):.1f}"
              f" p50 {quantile(skews, 0.5):.1f} p90 {quantile(skews, 0.9):.1f} max {max(skews):.1f};"
              f" capture later in {late} ({100.0 * late / len(skews):.1f}%)")
    buffered = [stage[e] for e in common if stage[e]["class"] == "SI" and stage[e]["hold_buffers"] not in ("-", "0")]
    print(f"SI hops with hold buffers at the stage: {len(buffered)}"
          f" ({sum(int(r['hold_buffers']) for r in buffered)} buffers)")


if __name__ == "__main__":
    main()
