"""Cell counts and areas of a gate netlist, by threshold voltage, from the kit's LEF sizes."""
import argparse
import collections
import json
import os
import re
import sys

VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def read_settings(path):
    settings = {}
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if "=" in line:
            key, value = (part.strip() for part in line.split("=", 1))
            settings[key] = value
    return settings


def lef_files(platform, macros):
    lef_dir = os.path.join(platform, "lef")
    cells = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VT_NAMES]
    return cells + [os.path.join(lef_dir, f"{macro}.lef") for macro in macros]


def read_lef_masters(paths):
    """{master: {"width", "height", "inputs"}}; inputs counts signal inputs other than the clock."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"width": 0.0, "height": 0.0, "inputs": 0}
            elif name and words[0] == "SIZE":
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[:2] == ["DIRECTION", "INPUT"] and pin.lower() not in ("clk", "clock"):
                masters[name]["inputs"] += 1
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return VT_NAMES[match.group(1)] if match else None


def count_netlist(netlist, masters):
    text = open(netlist).read()
    usage = collections.Counter(m.group(1) for m in INSTANCE.finditer(text) if m.group(1) in masters)
    return usage


def summarize(usage, masters):
    by_vt = collections.defaultdict(lambda: {"cells": 0, "area": 0.0})
    macros = {"cells": 0, "area": 0.0, "inputs": 0}
    flops = collections.Counter()
    for master, count in usage.items():
        size = masters[master]
        area = size["width"] * size["height"] * count
        vt = vt_of(master)
        if vt is None:
            macros["cells"] += count
            macros["area"] += area
            macros["inputs"] += size["inputs"] * count
            continue
        by_vt[vt]["cells"] += count
        by_vt[vt]["area"] += area
        if re.match(r"(DFF|SDF)", master):
            flops[master] += count
    cells = sum(entry["cells"] for entry in by_vt.values())
    area = sum(entry["area"] for entry in by_vt.values())
    for entry in by_vt.values():
        entry["share_pct"] = 100.0 * entry["cells"] / cells if cells else 0.0
    return {"cells": cells, "area": area, "by_vt": dict(by_vt), "macros": macros, "flops": dict(flops)}


def format_report(summary):
    lines = [f"{'vt':6} {'cells':>8} {'share':>7} {'area um2':>11}"]
    for vt in ("LVT", "RVT", "SLVT"):
        entry = summary["by_vt"].get(vt, {"cells": 0, "area": 0.0, "share_pct": 0.0})
        lines.append(f"{vt:6} {entry['cells']:8d} {entry['share_pct']:6.1f}% {entry['area']:11.1f}")
    lines.append(f"{'cells':6} {summary['cells']:8d} {100.0:6.1f}% {summary['area']:11.1f}")
    lines.append(f"{'macros':6} {summary['macros']['cells']:8d} {'':7} {summary['macros']['area']:11.1f}")
    lines.append(f"registers {sum(summary['flops'].values())}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--json")
    parser.add_argument("--slvt-max", type=float, default=32.0)
    args = parser.parse_args()
    settings = read_settings(args.settings)
    masters = read_lef_masters(lef_files(args.platform, settings["MACROS"].split()))
    summary = summarize(count_netlist(args.netlist, masters), masters)
    sys.stdout.write(format_report(summary))
    if args.json:
        json.dump(summary, open(args.json, "w"), indent=1)
    slvt = summary["by_vt"].get("SLVT", {}).get("share_pct", 0.0)
    if slvt >= args.slvt_max:
        print(f"SLVT share {slvt:.1f}% is not under {args.slvt_max:.0f}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
