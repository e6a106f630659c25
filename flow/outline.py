"""Die outline from the synthesized netlist: cells, macros and the planned scan, clock tree and hold padding."""
import argparse
import json
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells  # noqa: E402

SITE_WIDTH = 0.054
COLUMNS = 10
CHANNELS = 5


def area_of(masters, name):
    return masters[name]["width"] * masters[name]["height"]


def plan(summary, masters, settings):
    vt_suffix = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
    swaps = dict(pair.split(":") for pair in settings["SCAN_FLOPS"].split())
    scan_area = 0.0
    for master, count in summary["flops"].items():
        base, _, vt = master.partition("_ASAP7_75t_")
        if base in swaps:
            twin = f"{swaps[base]}_ASAP7_75t_{vt}"
            scan_area += count * (area_of(masters, twin) - area_of(masters, master))
    registers = sum(summary["flops"].values())
    sinks = registers + summary["macros"]["cells"]
    tree_buffers = math.ceil(sinks / int(settings["CTS_SINKS_PER_BUFFER"])) * 1.25
    tree_area = tree_buffers * area_of(masters, settings["CTS_BUFFER"])
    hold_buffers = summary["macros"]["inputs"] * int(settings["HOLD_BUFFERS_PER_MACRO_INPUT"])
    hold_area = hold_buffers * area_of(masters, settings["HOLD_BUFFER"])

    macro_area = summary["macros"]["area"]
    total = macro_area + summary["area"] + scan_area + tree_area + hold_area
    utilization = float(settings["UTILIZATION"]) / 100.0
    aspect = float(settings["ASPECT_RATIO"])
    core_area = total / utilization

    width = math.sqrt(core_area / aspect)
    column = max(masters[name]["width"] for name in settings["MACROS"].split())
    least_width = COLUMNS * column + CHANNELS * float(settings["CHANNEL_MIN"])
    if width < least_width:
        width = least_width
    width = round(width / SITE_WIDTH) * SITE_WIDTH
    row_grid = float(settings["ROW_HEIGHT_GRID"])
    height = round(width * aspect / row_grid) * row_grid
    return {
        "cell_area": round(summary["area"], 1),
        "macro_area": round(macro_area, 1),
        "scan_area": round(scan_area, 1),
        "tree_area": round(tree_area, 1),
        "hold_area": round(hold_area, 1),
        "planned_area": round(total, 1),
        "registers": registers,
        "macro_inputs": summary["macros"]["inputs"],
        "width": round(width, 3),
        "height": round(height, 3),
        "least_width": round(least_width, 3),
        "utilization_pct": round(100.0 * total / (width * height), 2),
        "aspect": round(height / width, 3),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()
    settings = cells.read_settings(args.settings)
    masters = cells.read_lef_masters(cells.lef_files(args.platform, settings["MACROS"].split()))
    summary = cells.summarize(cells.count_netlist(args.netlist, masters), masters)
    outline = plan(summary, masters, settings)
    json.dump(outline, open(args.json, "w"), indent=1)
    with open(args.tcl, "w") as tcl:
        tcl.write(f"set die_width {outline['width']}\nset die_height {outline['height']}\n")
    for key, value in outline.items():
        print(f"{key:16} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
