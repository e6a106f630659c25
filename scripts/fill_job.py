#!/usr/bin/env python3
"""Fill the equivalence job template for one netlist."""

import argparse
import json
import os
import sys


def flow_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def flow_map(pairs):
    return "{" + ", ".join(f"{name}: {value}" for name, value in pairs) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("template")
    parser.add_argument("output")
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True)
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)
    clocks = [clock["port"] for clock in design["clocks"]]
    if not clocks:
        sys.exit("fill_job: design.json lists no clock")

    # The checker refuses any path through a symbolic link.
    libraries = []
    for path in args.lib:
        resolved = os.path.realpath(path)
        if not os.path.isfile(resolved):
            sys.exit(f"fill_job: no library {path}")
        libraries.append(resolved)
    if not libraries:
        sys.exit("fill_job: no library given")

    holds = []
    for item in args.hold:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"fill_job: {item} holds neither 0 nor 1")
        holds.append((name, value))

    fields = {
        "@TOP@": design["top"],
        "@LIBERTY@": flow_list(libraries),
        "@CLOCKS@": flow_list(clocks),
        "@CONSTANTS@": flow_map(holds),
        "@HINTS@": flow_list(args.hints),
        "@THREADS@": str(args.threads),
        "@WALL@": str(args.wall),
    }
    with open(args.template) as source:
        text = source.read()
    for field, value in fields.items():
        text = text.replace(field, value)
    if "@" in text:
        sys.exit("fill_job: a field of the template is left unfilled")

    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
