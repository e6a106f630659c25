"""One table of the stages from the clock tree to the final views: timing per clock and corner, hold, overflow, DRC, size."""
import argparse
import os
import sys

STAGES = (("cts", "clock tree"), ("grt", "global route"), ("route", "detailed route"), ("eco", "ECO"), ("final", "final"))
CLOCKS = ("clk_core", "clk_host", "clk_mgmt")
CORNERS = ("slow", "fast")


def read_figures(path):
    figures = {}
    if os.path.isfile(path):
        for line in open(path):
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
    return figures


def number(value):
    try:
        return float(value)
    except (TypeError, ValueError):
        return None


def shown(value, digits=1):
    value = number(value)
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True)
    args = parser.parse_args()
    stages = [(name, title, read_figures(os.path.join(args.reports, name, "figures.txt"))) for name, title in STAGES]
    final = stages[-1][2]
    if not final:
        print(f"no figures of the final stage in {args.reports}/final")
        return 1

    print(f"{'stage':15} {'clock':9} " + " ".join(f"{f'setup WNS {corner}':>15} {f'TNS {corner}':>11}" for corner in CORNERS)
          + " " + " ".join(f"{f'hold WNS {corner}':>14}" for corner in CORNERS))
    for _, title, figures in stages:
        if not figures:
            print(f"{title:15} not run")
            continue
        for clock in CLOCKS:
            setup = " ".join(f"{shown(figures.get(f'setup_wns_{clock}_{corner}')):>15} "
                             f"{shown(figures.get(f'setup_tns_{clock}_{corner}')):>11}" for corner in CORNERS)
            hold = " ".join(f"{shown(figures.get(f'hold_wns_{clock}_{corner}')):>14}" for corner in CORNERS)
            print(f"{title:15} {clock:9} {setup} {hold}")

    print()
    print(f"{'stage':15} {'overflow':>9} {'DRC':>6} {'instances':>10} {'area um2':>10} {'utilization':>12}")
    overflow = dict(stages[1][2]).get("overflow")
    for _, title, figures in stages:
        if figures:
            print(f"{title:15} {figures.get('overflow', '-'):>9} {figures.get('router_violations', '-'):>6} "
                  f"{figures.get('instances', '-'):>10} {figures.get('area_um2', '-'):>10} "
                  f"{figures.get('utilization_pct', '-') + '%':>12}")

    worst_setup = min(number(final.get(f"setup_wns_{clock}_{corner}")) or 0.0 for clock in CLOCKS for corner in CORNERS)
    worst_hold = min(number(final.get(f"hold_wns_{clock}_{corner}")) or 0.0 for clock in CLOCKS for corner in CORNERS)
    total = sum(number(final.get(f"setup_tns_{clock}_slow")) or 0.0 for clock in CLOCKS)
    print(f"\nfinal: setup WNS {worst_setup:.1f} ps, TNS at the slow corner {total:.1f} ps, hold WNS {worst_hold:.1f} ps, "
          f"overflow {overflow or '-'}, router violations {final.get('router_violations', stages[3][2].get('router_violations', '-'))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
