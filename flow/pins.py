"""Pin placement from the committed pin order: ports by edge, on the edge's tracks."""
import argparse
import bisect
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells  # noqa: E402
import odb_io  # noqa: E402

EDGES = ("west", "east", "south", "north")


def read_order(path):
    """[(edge, layers, start, end, [[(names, share)], ...])] in file order."""
    sections = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] in EDGES:
            layers = [word for word in words[1:] if re.fullmatch(r"M\d+", word)]
            span = [float(word) for word in words[1 + len(layers):]]
            if not layers or len(span) != 2:
                raise SystemExit(f"{path}:{number}: an edge line needs its layers and a start and an end")
            sections.append((words[0], layers, span[0], span[1], []))
        elif not sections:
            raise SystemExit(f"{path}:{number}: a port ahead of the first edge line")
        else:
            share = None
            if words[-1].startswith("@"):
                share = float(words.pop()[1:])
            sections[-1][4].append((words, share))
    return sections


def bits_of(block):
    """{bus or port name: [bit terms in ascending bit order]}."""
    buses = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(r"(.+)\[(\d+)\]", bterm.getName())
        base, index = (match.group(1), int(match.group(2))) if match else (bterm.getName(), -1)
        buses.setdefault(base, []).append((index, bterm))
    return {base: [bterm for _, bterm in sorted(bits, key=lambda item: item[0])] for base, bits in buses.items()}


def expand(entries, buses, seen):
    """The edge's terms in order, with the share of those that are fixed."""
    terms = []
    for names, share in entries:
        groups = []
        for name in names:
            if name not in buses:
                raise SystemExit(f"pins: {name} in the pin order is no port of the design")
            if name in seen:
                raise SystemExit(f"pins: {name} stands twice in the pin order")
            seen.add(name)
            groups.append(buses[name])
        for index in range(max(len(group) for group in groups)):
            for group in groups:
                if index < len(group):
                    terms.append((group[index], share))
    return terms


def tracks(block, layer, across):
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise SystemExit(f"pins: no tracks on {layer.getName()}")
    return sorted(grid.getGridY() if across == "y" else grid.getGridX())


def take(free, wanted):
    """The free track nearest to wanted, removed from the list."""
    if not free:
        raise SystemExit("pins: more pins than tracks on an edge")
    at = bisect.bisect_left(free, wanted)
    choices = [index for index in (at - 1, at) if 0 <= index < len(free)]
    best = min(choices, key=lambda index: abs(free[index] - wanted))
    return free.pop(best)


def make_pin(block, bterm, layer, edge, track):
    die = block.getDieArea()
    width = layer.getWidth()
    area = layer.getArea() * block.getDbUnitsPerMicron() ** 2 if layer.hasArea() else 0
    depth = max(2 * width, int(area / width) + 1)
    depth += depth % 2
    half = width // 2
    if edge == "west":
        box = (die.xMin(), track - half, die.xMin() + depth, track + half)
    elif edge == "east":
        box = (die.xMax() - depth, track - half, die.xMax(), track + half)
    elif edge == "south":
        box = (track - half, die.yMin(), track + half, die.yMin() + depth)
    else:
        box = (track - half, die.yMax() - depth, track + half, die.yMax())
    for old in list(bterm.getBPins()):
        odb.dbBPin_destroy(old)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


def place(block, sections):
    tech = block.getDataBase().getTech()
    buses = bits_of(block)
    seen = set()
    die = block.getDieArea()
    placed = []
    for edge, layer_names, start, end, entries in sections:
        layers = [tech.findLayer(name) for name in layer_names]
        across = "y" if edge in ("west", "east") else "x"
        length = die.yMax() if across == "y" else die.xMax()
        low = odb_io.dbu(block, start)
        high = length + odb_io.dbu(block, end) if end < 0 else odb_io.dbu(block, end)
        free = {layer.getName(): [t for t in tracks(block, layer, across) if low <= t <= high] for layer in layers}
        terms = expand(entries, buses, seen)

        # Fixed pins first, then the rest spread evenly over the span, layers taken in turn.
        fixed = [(term, share) for term, share in terms if share is not None]
        for count, (term, share) in enumerate(fixed):
            layer = layers[count % len(layers)]
            track = take(free[layer.getName()], int(share * length))
            make_pin(block, term, layer, edge, track)
            placed.append((edge, term.getName(), layer.getName(), track))
        spread = [term for term, share in terms if share is None]
        step = (high - low) / max(1, len(spread))
        for count, term in enumerate(spread):
            layer = layers[count % len(layers)]
            track = take(free[layer.getName()], int(low + (count + 0.5) * step))
            make_pin(block, term, layer, edge, track)
            placed.append((edge, term.getName(), layer.getName(), track))

    missing = sorted(set(buses) - seen)
    if missing:
        raise SystemExit(f"pins: ports missing from the pin order: {', '.join(missing)}")
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input_def")
    parser.add_argument("output_def")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    settings = cells.read_settings(args.settings)
    design = odb_io.load(args.input_def, settings)
    block = odb_io.block_of(design)
    placed = place(block, read_order(args.order))
    with open(args.report, "w") as report:
        for edge, name, layer, track in placed:
            report.write(f"{edge:6} {layer:3} {odb_io.microns(block, track):9.3f} {name}\n")
    odb_io.save(design, args.output_def)
    return 0


if __name__ == "__main__":
    sys.exit(main())
