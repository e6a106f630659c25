#!/usr/bin/env python3
"""Turn output ports of a flat netlist's top module into plain wires."""

import argparse
import re
import sys


def header_span(text, top):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if match is None:
        sys.exit(f"drop_ports: no module {top}")
    end = text.index(");", match.end())
    return match.end(), end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # PORT LIST
    start, end = header_span(text, args.top)
    ports = [name.strip() for name in text[start:end].split(",")]
    missing = [name for name in args.port if name not in ports]
    if missing:
        sys.exit(f"drop_ports: {' '.join(missing)} not among the ports of {args.top}")
    kept = [name for name in ports if name not in args.port]
    text = text[:start] + ",\n    ".join(kept) + text[end:]

    # DECLARATIONS
    # Some writers declare a wire beside the output, which then stays alone.
    for name in args.port:
        declaration = re.compile(r"^([ \t]*)output[ \t]*(\[[^\]]*\])?[ \t]*" + re.escape(name) + r"[ \t]*;[ \t]*$", re.M)
        found = declaration.search(text)
        if found is None:
            sys.exit(f"drop_ports: no output declaration of {name}")
        has_wire = re.search(r"^[ \t]*wire[ \t]*(\[[^\]]*\])?[ \t]*" + re.escape(name) + r"[ \t]*;", text, re.M)
        width = f"{found.group(2)} " if found.group(2) else ""
        replacement = "" if has_wire else f"{found.group(1)}wire {width}{name};"
        text = text[:found.start()] + replacement + text[found.end():]

    with open(args.output, "w") as target:
        target.write(text)
    print(f"drop_ports: {args.output} without {' '.join(args.port)}")


if __name__ == "__main__":
    main()
