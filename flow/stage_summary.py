"""Setup and hold per clock and corner, area and utilization of a stage after the clock tree."""
import argparse
import fnmatch
import sys

CLOCKS = ("clk_core", "clk_host", "clk_mgmt")
CORNERS = ("slow", "fast")


def read_figures(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = words[1]
    return figures


def read_overflow(path):
    """Overflow of the last congestion report in a global route log, or None."""
    overflow = None
    in_report = False
    for line in open(path):
        if "Final congestion report" in line:
            in_report = True
        elif in_report and line.startswith("Total"):
            overflow = int(line.split()[-1])
            in_report = False
    return overflow


def read_pending(path):
    """Keys of the project's own rows, which have no colon."""
    keys = []
    for line in open(path):
        words = line.split()
        if words and not line.startswith("#") and ":" not in words[0]:
            keys.append(words[0])
    return keys


def negative_slack(figures, pending):
    """Clock and corner pairs with negative setup or hold slack, and whether each is pending."""
    misses = []
    for corner in CORNERS:
        for clock in CLOCKS:
            for kind in ("setup", "hold"):
                value = figures.get(f"{kind}_wns_{clock}_{corner}")
                try:
                    slack = float(value)
                except (TypeError, ValueError):
                    if value == "none":
                        continue
                    raise ValueError(f"no {kind} slack for {clock} at the {corner} corner")
                if slack < 0:
                    key = f"routed_{kind}_{clock}_{corner}"
                    listed = any(fnmatch.fnmatchcase(key, pattern) for pattern in pending)
                    misses.append((key, slack, listed))
    return misses


def slew_over(path):
    """Pins of a slew list whose slew exceeds their limit, as (instance/pin, slew, limit)."""
    over = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 5 or words[0] not in ("input", "output"):
            raise ValueError(f"slew list line not understood: {line.strip()}")
        slew, limit = float(words[3]), float(words[4])
        if slew > limit:
            over.append((f"{words[1]}/{words[2]}", slew, limit))
    return over


def shown(value):
    try:
        return f"{float(value):.1f}"
    except (TypeError, ValueError):
        return "none" if value is None else value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--figures", required=True, nargs="+")
    parser.add_argument("--route-log", help="global route log, for the overflow")
    parser.add_argument("--pending", help="fail on negative slack that this pending list does not name")
    parser.add_argument("--slew-pins", help="the timer's slew list on the stage's result: fail on a pin over its limit")
    args = parser.parse_args()
    figures = {}
    for path in args.figures:
        figures.update(read_figures(path))
    if args.route_log:
        overflow = read_overflow(args.route_log)
        if overflow is None:
            print(f"no congestion report in {args.route_log}")
            return 1
        figures["overflow"] = str(overflow)
        with open(args.figures[0], "a") as out:
            out.write(f"overflow {overflow}\n")

    print(f"{args.stage}")
    print(f"{'clock':9} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'failing':>8} {'hold WNS':>9} {'hold TNS':>9} {'failing':>8}")
    for corner in CORNERS:
        for clock in CLOCKS:
            row = [figures.get(f"{kind}_{clock}_{corner}") for kind in
                   ("setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_tns", "hold_failing")]
            print(f"{clock:9} {corner:6} {shown(row[0]):>10} {shown(row[1]):>10} {row[2] or '-':>8} "
                  f"{shown(row[3]):>9} {shown(row[4]):>9} {row[5] or '-':>8}")
    for key in sorted(figures):
        if not key.startswith(("setup_", "hold_")):
            print(f"{key} {figures[key]}")
    failed = 0
    if args.slew_pins:
        try:
            over = slew_over(args.slew_pins)
        except (OSError, ValueError) as error:
            print(f"slew gate: {error}")
            return 1
        for pin, slew, limit in over:
            print(f"FAIL  slew {pin}  {slew:.1f} ps against {limit:.1f}")
        print(f"slew pins over the limit on the timer's list: {len(over)}")
        failed += len(over)
    if not args.pending:
        return 1 if failed else 0
    try:
        misses = negative_slack(figures, read_pending(args.pending))
    except ValueError as error:
        print(f"slack gate: {error}")
        return 1
    for key, slack, listed in misses:
        print(f"{'OPEN' if listed else 'FAIL'}  {key}  {slack:.1f} ps")
    unlisted = sum(1 for _, _, listed in misses if not listed)
    print(f"negative slack: {len(misses)} clock and corner checks, not on the pending list: {unlisted}")
    return 1 if unlisted or failed else 0


if __name__ == "__main__":
    sys.exit(main())
