"""Insertion delay, skew within each clock, skew at the crossing flops and the paths between clocks, per corner."""
import argparse
import collections
import csv
import os
import sys

INSERTION_LIMIT_PS = {"clk_core": 380.0, "clk_host": 450.0, "clk_mgmt": 450.0}
SKEW_LIMIT_PS = 60.0
CROSSING_LIMIT_PS = 60.0
DIVIDED = ("clk_host", "clk_mgmt")
ARRIVAL_COLUMNS = ["clock", "kind", "instance", "early_ps", "late_ps"]
PATH_COLUMNS = ["launch", "capture", "check", "start", "end", "slack_ps", "multicycle"]


class Unreadable(Exception):
    pass


def read_table(path, columns):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as source:
        reader = csv.DictReader(source, delimiter="\t")
        if reader.fieldnames != columns:
            raise Unreadable(f"{path}: columns {reader.fieldnames}, expected {columns}")
        rows = list(reader)
    return rows


def read_arrivals(path):
    arrivals = {}
    for row in read_table(path, ARRIVAL_COLUMNS):
        try:
            early, late = float(row["early_ps"]), float(row["late_ps"])
        except ValueError:
            raise Unreadable(f"{path}: no arrival for {row['instance']}")
        arrivals[row["instance"]] = (row["clock"], row["kind"], early, late)
    if not arrivals:
        raise Unreadable(f"{path} lists no clock pin")
    return arrivals


def read_paths(path):
    paths = []
    for row in read_table(path, PATH_COLUMNS):
        try:
            row["slack_ps"] = float(row["slack_ps"])
        except ValueError:
            raise Unreadable(f"{path}: no slack on the path {row['start']} to {row['end']}")
        paths.append(row)
    return paths


def middle(arrival):
    return (arrival[2] + arrival[3]) / 2


def report_corner(directory, corner, listing_dir, root_cluster):
    """Prints the corner's tables and returns the count of missed targets."""
    arrivals = read_arrivals(os.path.join(directory, f"arrivals_{corner}.tsv"))
    paths = read_paths(os.path.join(directory, f"paths_{corner}.tsv"))
    missed = 0

    print(f"\nCORNER {corner}")
    print(f"{'clock':9} {'kind':9} {'pins':>6} {'insertion':>10} {'limit':>6} {'skew':>6} {'limit':>6}  result")
    by_clock = collections.defaultdict(lambda: collections.defaultdict(list))
    for instance, arrival in arrivals.items():
        kind = "root" if any(instance.startswith(prefix) for prefix in root_cluster) else arrival[1]
        by_clock[arrival[0]][kind].append(arrival)
    for clock in INSERTION_LIMIT_PS:
        # Insertion and skew are judged over every clock pin of the tree, macros included.
        sinks = by_clock[clock]["register"] + by_clock[clock]["macro"]
        if not by_clock[clock]["register"]:
            print(f"{clock:9} register      0  no clock pin found  FAIL")
            missed += 1
            continue
        insertion = max(arrival[3] for arrival in sinks)
        middles = [middle(arrival) for arrival in sinks]
        skew = max(middles) - min(middles)
        met = insertion <= INSERTION_LIMIT_PS[clock] and skew <= SKEW_LIMIT_PS
        missed += 0 if met else 1
        print(f"{clock:9} {'all':9} {len(sinks):6} {insertion:10.1f} {INSERTION_LIMIT_PS[clock]:6.0f} "
              f"{skew:6.1f} {SKEW_LIMIT_PS:6.0f}  {'met' if met else 'FAIL'}")
        for kind in ("register", "macro"):
            group = by_clock[clock][kind]
            if group:
                spread = max(map(middle, group)) - min(map(middle, group))
                print(f"{clock:9} {kind:9} {len(group):6} {max(arrival[3] for arrival in group):10.1f} "
                      f"{'':6} {spread:6.1f} {'':6}  part of the above")
        # The divider flops are clocked from the port ahead of the root buffer (design
        # review R12), so they are shown apart from the tree's sinks.
        roots = by_clock[clock]["root"]
        if roots:
            print(f"{clock:9} {'root':9} {len(roots):6} {max(arrival[3] for arrival in roots):10.1f} "
                  f"{'':20}  ahead of the tree, not judged")

    # Crossing pairs between clk_core and each divided clock, in either direction.
    print(f"\n{'crossing':20} {'pairs':>6} {'worst skew':>11} {'limit':>6}  result  worst pair")
    pairs = collections.defaultdict(dict)
    for path in paths:
        clocks = {path["launch"], path["capture"]}
        if "clk_core" not in clocks or not clocks & set(DIVIDED):
            continue
        divided = (clocks - {"clk_core"}).pop()
        pairs[divided][(path["start"], path["end"])] = path
    for divided in DIVIDED:
        worst = None
        for start, end in pairs[divided]:
            if start not in arrivals or end not in arrivals:
                raise Unreadable(f"no clock arrival for the crossing pair {start} to {end}")
            skew = abs(middle(arrivals[start]) - middle(arrivals[end]))
            if worst is None or skew > worst[0]:
                worst = (skew, start, end)
        name = f"clk_core-{divided}"
        if worst is None:
            print(f"{name:20} {0:6} {'none':>11} {CROSSING_LIMIT_PS:6.0f}  FAIL    no crossing pair found")
            missed += 1
            continue
        met = worst[0] <= CROSSING_LIMIT_PS
        missed += 0 if met else 1
        print(f"{name:20} {len(pairs[divided]):6} {worst[0]:11.1f} {CROSSING_LIMIT_PS:6.0f}  "
              f"{'met ' if met else 'FAIL'}    {worst[1]} to {worst[2]}")

    # Every path between clocks, worst first, with multicycle exceptions marked.
    listing = os.path.join(listing_dir, f"paths_between_clocks_{corner}.rpt")
    failing = [path for path in paths if path["slack_ps"] < 0]
    with open(listing, "w") as report:
        report.write(f"{'launch':9} {'capture':9} {'check':6} {'slack':>8} {'mcp':4} start -> end\n")
        for path in sorted(paths, key=lambda path: path["slack_ps"]):
            mark = "MCP" if path["multicycle"] == "1" else ""
            report.write(f"{path['launch']:9} {path['capture']:9} {path['check']:6} {path['slack_ps']:8.1f} "
                         f"{mark:4} {path['start']} -> {path['end']}\n")
    counts = collections.Counter((path["launch"], path["capture"], path["check"]) for path in paths)
    multicycle = sum(1 for path in paths if path["multicycle"] == "1")
    print(f"\npaths between clocks: {len(paths)} ({multicycle} under a multicycle exception), "
          f"{len(failing)} failing, listed in {listing}")
    for (launch, capture, check), count in sorted(counts.items()):
        worst = min(path["slack_ps"] for path in paths
                    if (path["launch"], path["capture"], path["check"]) == (launch, capture, check))
        print(f"  {launch:9} -> {capture:9} {check:6} {count:6} paths, worst slack {worst:8.1f} ps")
    if failing:
        missed += 1
    return missed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder with arrivals_CORNER.tsv and paths_CORNER.tsv")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--listing-dir", help="folder for the lists of paths between clocks; default --dir")
    parser.add_argument("--root-cluster", nargs="*", default=[],
                        help="instance name prefixes of registers clocked ahead of the root buffer")
    args = parser.parse_args()
    missed = 0
    for corner in args.corners:
        try:
            missed += report_corner(args.dir, corner, args.listing_dir or args.dir, args.root_cluster)
        except Unreadable as error:
            print(f"clock report: {error}")
            return 2
    print(f"\nclock targets: {'met' if not missed else f'{missed} missed'}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
