"""Router violations by rule and layer, against the open items of the pending list."""
import argparse
import collections
import fnmatch
import re
import sys

VIOLATION = re.compile(r"violation type:\s*(.+)")
LAYER = re.compile(r"on Layer\s+(\S+)")


def read_violations(path):
    items = collections.Counter()
    rule = None
    for line in open(path):
        match = VIOLATION.search(line)
        if match:
            rule = match.group(1).strip().replace(" ", "_")
            continue
        match = LAYER.search(line)
        if match and rule:
            items[f"rules/{rule}/{match.group(1)}"] += 1
            rule = None
    return items


def read_pending(path, design):
    keys = []
    for line in open(path):
        words = line.split()
        if words and not line.startswith("#") and words[0].startswith(f"{design}:routing"):
            keys.append(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--figures", help="appends router_violations to this file")
    args = parser.parse_args()
    items = read_violations(args.drc)
    pending = read_pending(args.pending, args.design)

    unexpected = 0
    for item, count in sorted(items.items()):
        key = f"{args.design}:routing:{item}"
        listed = any(fnmatch.fnmatchcase(key, pattern) or pattern == f"{args.design}:routing" for pattern in pending)
        unexpected += 0 if listed else count
        print(f"{'OPEN' if listed else 'FAIL'}  {item}  {count}")
    total = sum(items.values())
    print(f"router violations: {total}, not on the pending list: {unexpected}")
    if args.figures:
        with open(args.figures, "a") as figures:
            figures.write(f"router_violations {total}\n")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
