#!/usr/bin/env python3
"""Swap the gate that drives one output port for another function of the same pins."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--case", required=True, help="JSON with the port and the swaps")
    args = parser.parse_args()

    with open(args.case) as source:
        case = json.load(source)
    with open(args.netlist) as source:
        text = source.read()

    # DRIVER OF THE PORT
    port = case["port"]
    pin = re.search(r"\.(" + "|".join(case["output_pins"]) + r")\(\s*" + re.escape(port) + r"\s*\)", text)
    if pin is None:
        sys.exit(f"swap_gate: nothing drives {port}")
    heads = list(re.finditer(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(",
                             text[:pin.start()], re.M))
    if not heads:
        sys.exit(f"swap_gate: no instance before the driver of {port}")
    head = heads[-1]
    master, instance = head.group(1), head.group(2)

    # SWAP
    family, _, rest = master.partition("x")
    if family not in case["swaps"]:
        sys.exit(f"swap_gate: {instance} is a {master}, which has no swap listed")
    swapped = case["swaps"][family] + "x" + rest
    start = head.start(1)
    text = text[:start] + swapped + text[start + len(master):]

    with open(args.output, "w") as target:
        target.write(text)
    print(f"swap_gate: {instance} driving {port} changed from {master} to {swapped}")


if __name__ == "__main__":
    main()
