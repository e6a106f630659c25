"""SLVT share of the standard cells of a flat gate netlist, and its utilization."""
import argparse
import collections
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
# Tap and fill cells (decaps included) carry no logic and are left out of the share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
DECLARATION = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise SystemExit(f"vt_check: missing {path}")
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
                name = None
    return sizes


def statements(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";", text)
    return [statement.strip() for statement in text.split(";") if statement.strip()]


def count(path, sizes):
    usage = collections.Counter()
    modules = 0
    for statement in statements(path):
        first = statement.split(None, 1)[0]
        if first == "module":
            modules += 1
            continue
        if first in DECLARATION:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise SystemExit(f"vt_check: unparsed statement in {path}: {statement[:120]}")
        cell = match.group(1)
        if cell not in sizes:
            raise SystemExit(f"vt_check: {cell} ({match.group(2)}) is neither a kit cell nor a macro")
        usage[cell] += 1
    if modules != 1:
        raise SystemExit(f"vt_check: {path} holds {modules} modules, expected one flat module")
    if not usage:
        raise SystemExit(f"vt_check: no cells in {path}")
    return usage


def die_area(path):
    if not os.path.isfile(path):
        raise SystemExit(f"vt_check: missing {path}")
    units = None
    for line in open(path):
        words = line.replace("(", " ").replace(")", " ").split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["DIEAREA"] and units:
            x0, y0, x1, y1 = (float(word) / units for word in words[1:5])
            return x1 - x0, y1 - y0
    raise SystemExit(f"vt_check: no units or die area in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that gives the die")
    parser.add_argument("--macros", default="fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x28")
    parser.add_argument("--platform", default=PLATFORM)
    parser.add_argument("--slvt-max", type=float, default=32.0, help="percent of standard cells")
    args = parser.parse_args()
    if not os.path.isfile(args.netlist) or os.path.getsize(args.netlist) == 0:
        raise SystemExit(f"vt_check: netlist {args.netlist} is missing or empty")

    lef_dir = os.path.join(args.platform, "lef")
    sizes = lef_sizes([os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VT_NAMES] +
                      [os.path.join(lef_dir, f"{macro}.lef") for macro in args.macros.split()])
    usage = count(args.netlist, sizes)

    cells = collections.Counter()
    area = collections.Counter()
    physical = macros = 0
    macro_area = physical_area = tap_area = 0.0
    for cell, number in usage.items():
        match = STANDARD_CELL.match(cell)
        if match is None:
            macros += number
            macro_area += sizes[cell] * number
        elif PHYSICAL.match(cell):
            physical += number
            physical_area += sizes[cell] * number
            if cell.startswith("TAPCELL"):
                tap_area += sizes[cell] * number
        else:
            cells[VT_NAMES[match.group(2)]] += number
            area[VT_NAMES[match.group(2)]] += sizes[cell] * number
    total = sum(cells.values())
    if total == 0:
        raise SystemExit(f"vt_check: no standard cells in {args.netlist}")

    print(f"netlist {args.netlist}")
    print(f"{'vt':6} {'cells':>8} {'share':>7} {'area um2':>10}")
    for vt in ("LVT", "RVT", "SLVT"):
        print(f"{vt:6} {cells[vt]:8d} {100.0 * cells[vt] / total:6.1f}% {area[vt]:10.1f}")
    print(f"{'total':6} {total:8d} {100.0:6.1f}% {sum(area.values()):10.1f}")
    print(f"macros {macros}, {macro_area:.1f} um2; tap and fill cells left out: {physical}, {physical_area:.1f} um2")

    width, height = die_area(args.def_file)
    used = sum(area.values()) + tap_area + macro_area
    print(f"utilization {100.0 * used / (width * height):.1f}% of the {width:.3f} x {height:.3f} um die "
          f"(standard, tap and macro area; die from {args.def_file})")

    share = 100.0 * cells["SLVT"] / total
    if share > args.slvt_max:
        print(f"vt-check: FAIL, SLVT share {share:.1f}% is over {args.slvt_max:g}%")
        return 1
    print(f"vt-check: PASS, SLVT share {share:.1f}% is within {args.slvt_max:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
