"""Abstract for the switch top: every layer of the block blocked, but M7, where
the top's own tracks stay open wherever the block's supply straps leave them."""

import argparse
import re

M7_PITCH = 0.064
M7_OFFSET = 0.016
M7_WIDTH = 0.032
M7_SPACING = 0.032


def strap_rects(def_path):
    """M7 supply straps from the DEF's special nets, as (x1, y1, x2, y2) in microns."""
    units = None
    rects = []
    in_special = False
    pattern = re.compile(r"M7 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                match = pattern.search(line)
                if match:
                    width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    half = int(width) / 2
                    xs = sorted([int(x1), int(x2)])
                    ys = sorted([int(y1), int(y2)])
                    rects.append([(xs[0] - half) / units, ys[0] / units, (xs[1] + half) / units, ys[1] / units])
    if units is None:
        raise ValueError(f"no UNITS line in {def_path}")
    if not rects:
        raise ValueError(f"no M7 supply straps in {def_path}")
    return rects


def open_m7_rects(width, height, keep, of):
    """Obstructions between the top's tracks, clear of them by the minimum spacing."""
    rects = []
    reserved = [M7_OFFSET + index * M7_PITCH for index in range(int((width - M7_OFFSET) / M7_PITCH) + 1)
                if index % of >= keep]
    edges = [-M7_WIDTH] + reserved + [width + M7_WIDTH]
    clearance = M7_WIDTH / 2 + M7_SPACING
    for left, right in zip(edges, edges[1:]):
        x1 = max(0.0, left + clearance)
        x2 = min(width, right - clearance)
        if x2 > x1:
            rects.append([x1, 0.0, x2, height])
    return rects, len(reserved)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract with every used layer blocked")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--keep", type=int, default=2)
    parser.add_argument("--of", type=int, default=3)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.lef).read().splitlines()
    size = next((line for line in lines if line.strip().startswith("SIZE")), None)
    if size is None:
        raise ValueError(f"no SIZE in {args.lef}")
    width, height = float(size.split()[1]), float(size.split()[3])

    # The block-wide M7 obstruction gives way to the open tracks and the straps.
    out = []
    layer = None
    in_obs = False
    replaced = False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
            if layer == "M7":
                replaced = True
                out.append(line)
                gaps, tracks = open_m7_rects(width, height, args.keep, args.of)
                for rect in gaps + strap_rects(args.def_path):
                    out.append("     RECT  {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect))
                continue
        elif in_obs and layer == "M7" and words[:1] == ["RECT"]:
            continue
        out.append(line)
    if not replaced:
        raise ValueError(f"no M7 obstruction in {args.lef}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"M7 open for the top on {tracks} tracks, except under the block's supply straps")


if __name__ == "__main__":
    main()
