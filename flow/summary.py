"""Placed timing per clock against the placement targets, and the utilization."""
import argparse
import json
import os
import re
import sys
import tomllib

# Worst setup slack allowed after placement: clk_core in ps, the divided clocks as a share of the period.
CORE_TARGET_PS = -36.0
DIVIDED_TARGET_SHARE = -0.05
ENDPOINT = re.compile(r"^(\S+)\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)")


def worst(path):
    """(worst slack, count of failing ends among those listed, worst endpoint) of an end report."""
    slacks = []
    for line in open(path):
        match = ENDPOINT.match(line.strip())
        if match:
            slacks.append((float(match.group(4)), match.group(1)))
    if not slacks:
        return None, 0, "no timed path"
    slacks.sort()
    return slacks[0][0], sum(1 for slack, _ in slacks if slack < 0), slacks[0][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--outline", required=True)
    args = parser.parse_args()
    limits = tomllib.load(open(args.limits, "rb"))
    periods = {clock["name"]: clock["period_ns"] * 1000 for clock in limits["timing"]["clock"]}

    rows = []
    missed = 0
    for clock in ("clk_core", "clk_host", "clk_mgmt"):
        slack, failing, endpoint = worst(os.path.join(args.reports, f"ends_{clock}.rpt"))
        target = CORE_TARGET_PS if clock == "clk_core" else DIVIDED_TARGET_SHARE * periods[clock]
        met = slack is not None and slack >= target
        missed += 0 if met else 1
        rows.append((clock, periods[clock], slack, target, "met" if met else "missed", endpoint))

    tns = open(os.path.join(args.reports, "tns.rpt")).read().split()[-1]
    area = open(os.path.join(args.reports, "area.rpt")).read()
    utilization = re.search(r"(\d+)% utilization", area)
    outline = json.load(open(args.outline))

    print(f"{'clock':9} {'period':>7} {'worst setup':>11} {'target':>7}  result  worst endpoint")
    for clock, period, slack, target, result, endpoint in rows:
        shown = "none" if slack is None else f"{slack:.1f}"
        print(f"{clock:9} {period:7.0f} {shown:>11} {target:7.1f}  {result:6}  {endpoint}")
    print(f"setup TNS {tns} ps")
    print(f"die {outline['width']} x {outline['height']} um, planned utilization {outline['utilization_pct']}%")
    print(f"placed: {area.strip()}" if utilization is None else f"placed utilization {utilization.group(1)}%")
    print("placement timing targets: " + ("met" if not missed else f"{missed} of 3 clocks missed"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
