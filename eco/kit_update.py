#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
WIDE_GATES = ("NAND4", "NOR4", "AND4", "OR4")
CAP_FACTORS = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.06, 5: 1.06, 6: 1.06, 7: 1.06}
LAYER_NAMES = {f"M{index}": index for index in CAP_FACTORS}

# Tie cells are read at their x1, so SLVT ties are banned like any other
# SLVT x1 output stage and are swapped in place for the RVT tie. Tap, filler
# and decap cells have no Liberty view and drive nothing, so they never
# reach the list. Their xN is a width in sites.
DRIVE_READING = ("drive is the last xN of the name, p a decimal point. Tie cells count at x1, "
                 "so TIEHI and TIELO are banned in SLVT. TAPCELL, FILLER and DECAP have no Liberty "
                 "view and are not banned")


def fail(message):
    print(f"kit-update: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        if path.suffix == ".gz":
            with gzip.open(path, "rt") as handle:
                return handle.read()
        return path.read_text()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def drive_of(base):
    found = re.findall(r"x(\d+(?:p\d+)?|p\d+)", base)
    if not found:
        return None
    return float(found[-1].replace("p", "."))


# banned cells

def liberty_cells(platform):
    files = sorted((platform / "lib" / "NLDM").glob("asap7sc7p5t_*.lib*"))
    if not files:
        fail(f"no ASAP7 standard-cell Liberty under {platform / 'lib' / 'NLDM'}")
    cells = set()
    for path in files:
        names = re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", read_text(path), re.M)
        if not names:
            fail(f"no cell group in {path}")
        cells.update(names)
    return files, cells


def banned_cells(cells):
    banned = {}
    for name in sorted(cells):
        match = re.fullmatch(r"([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL|SRAM)", name)
        if not match:
            fail(f"cell {name} has no ASAP7 flavour suffix")
        base, vt = match.groups()
        drive = drive_of(base)
        if drive is None:
            fail(f"cell {name} has no drive in its name")
        kinds = []
        if vt == "SL" and drive < 2:
            kinds.append("slvt_below_x2")
        if re.match(rf"({'|'.join(WIDE_GATES)})x", base):
            kinds.append("four_input")
        if kinds:
            banned[name] = (vt, base, drive, kinds)
    return banned


def write_banned(out, cells, banned):
    small = [name for name, entry in banned.items() if "slvt_below_x2" in entry[3]]
    wide = [name for name, entry in banned.items() if "four_input" in entry[3]]
    both = [name for name in small if name in wide]
    if not small or not wide:
        fail(f"banned list has {len(small)} small SLVT and {len(wide)} four-input cells")

    lines = [
        f"# {DRIVE_READING}",
        f"# {len(banned)} banned of {len(cells)} Liberty cells: "
        f"{len(small)} SLVT below x2, {len(wide)} NAND4/NOR4/AND4/OR4 in every Vt, {len(both)} both",
    ]
    for vt in VT_NAMES:
        count_small = sum(1 for name in small if banned[name][0] == vt)
        count_wide = sum(1 for name in wide if banned[name][0] == vt)
        lines.append(f"# {VT_NAMES[vt]}: {count_small} below x2, {count_wide} four-input")
    lines.append("# cell kind")
    for name, (vt, base, drive, kinds) in banned.items():
        lines.append(f"{name} {','.join(kinds)}")
    out["banned_cells.txt"] = "\n".join(lines) + "\n"
    out["dont_use.tcl"] = ("set_dont_use [get_lib_cells -quiet {\n"
                           + "".join(f"  {name}\n" for name in banned) + "}]\n")
    print(lines[1][2:])
    for line in lines[2:2 + len(VT_NAMES)]:
        print(line[2:])


# layer rc of the flow

def update_set_rc(platform, out):
    source = platform / "setRC.tcl"
    text = read_text(source)
    lines = text.splitlines(keepends=True)
    pattern = re.compile(r"^(set_layer_rc\s+-layer\s+(M\d+)\b.*-capacitance\s+)(\S+)(.*)$", re.S)
    seen = set()
    report = []
    for number, line in enumerate(lines):
        match = pattern.match(line)
        if not match:
            continue
        head, layer, value, tail = match.groups()
        if layer not in LAYER_NAMES:
            continue
        try:
            before = float(value)
        except ValueError:
            fail(f"{source}: capacitance '{value}' of {layer} is not a number")
        after = before * CAP_FACTORS[LAYER_NAMES[layer]]
        lines[number] = f"{head}{after:.6E}{tail}"
        seen.add(layer)
        report.append(f"  {layer}: {value} -> {after:.6E}")
    missing = sorted(set(LAYER_NAMES) - seen)
    if missing:
        fail(f"{source}: no set_layer_rc capacitance for {' '.join(missing)}")
    out["setRC_updated.tcl"] = "".join(lines)
    print("setRC capacitance per layer:")
    print("\n".join(report))


# extraction rules

def scale(token, factor):
    value = float(token)
    if value == 0.0:
        return token
    return f"{value * factor:g}"


def update_rules(platform, out):
    source = platform / "rcx_patterns.rules"
    lines = read_text(source).splitlines(keepends=True)
    header = re.compile(r"^Metal (\d+) (RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)\b(.*)$")
    layer = None
    table = None
    in_dist = False
    changed = {index: 0 for index in CAP_FACTORS}
    rows = {index: 0 for index in CAP_FACTORS}
    for number, line in enumerate(lines):
        text = line.strip()
        match = header.match(text)
        if match:
            layer = int(match.group(1))
            rest = match.group(3).split()
            # "Metal 2 OVER 1 UNDER 3" opens a table of the OVERUNDER group
            table = "OVERUNDER" if "UNDER" in rest else match.group(2)
            in_dist = False
            continue
        if text.startswith("DIST count"):
            if layer is None:
                fail(f"{source}:{number + 1}: DIST table outside a Metal group")
            in_dist = True
            continue
        if text == "END DIST":
            in_dist = False
            continue
        if not in_dist:
            if re.match(r"^[-0-9.]", text):
                fail(f"{source}:{number + 1}: numbers outside a DIST table")
            continue
        fields = re.split(r"(\s+)", line.rstrip("\r\n"))
        values = [field for field in fields if field and not field.isspace()]
        if len(values) != 4:
            fail(f"{source}:{number + 1}: expected 4 columns, found {len(values)}")
        try:
            [float(value) for value in values]
        except ValueError:
            fail(f"{source}:{number + 1}: unparsed row '{text}'")
        if layer not in CAP_FACTORS:
            continue
        # RESOVER rows hold spacings and resistance only. Elsewhere the
        # columns are spacing, coupling, fringe (ground below the lowest
        # neighbour, diagonal coupling in DIAGUNDER) and resistance.
        if table == "RESOVER":
            continue
        rows[layer] += 1
        factor = CAP_FACTORS[layer]
        positions = [index for index, field in enumerate(fields) if field and not field.isspace()]
        new_fields = list(fields)
        for position in positions[1:3]:
            new_fields[position] = scale(fields[position], factor)
        if new_fields != fields:
            ending = line[len(line.rstrip("\r\n")):]
            lines[number] = "".join(new_fields) + ending
            changed[layer] += 1
    out["rcx_patterns_updated.rules"] = "".join(lines)
    print("extraction rules, capacitance rows changed per layer:")
    for index in CAP_FACTORS:
        print(f"  M{index} x{CAP_FACTORS[index]:.2f}: {changed[index]} of {rows[index]} rows")
        if changed[index] == 0:
            fail(f"no capacitance changed on M{index} in {source}")
    print(f"  total: {sum(changed.values())} of {len(lines)} lines")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    if not args.platform.is_dir():
        fail(f"no platform at {args.platform}")

    # Old outputs are removed first and new ones written only once every
    # file has been read, so that a failed run leaves nothing to be taken.
    names = ["banned_cells.txt", "dont_use.tcl", "setRC_updated.tcl", "rcx_patterns_updated.rules"]
    for name in names:
        (args.out / name).unlink(missing_ok=True)
    out = {}
    files, cells = liberty_cells(args.platform)
    print(f"{len(files)} Liberty files, {len(cells)} cells")
    write_banned(out, cells, banned_cells(cells))
    update_set_rc(args.platform, out)
    update_rules(args.platform, out)

    args.out.mkdir(parents=True, exist_ok=True)
    for name in names:
        (args.out / name).write_text(out[name])
    print(f"written under {args.out}: {' '.join(names)}")


if __name__ == "__main__":
    main()
