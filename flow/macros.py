"""Macro placement: ten columns under the north edge, pin edges paired across channels."""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells  # noqa: E402
import odb_io  # noqa: E402

TABLE = "fakeram_256x64"
LOG = "fakeram_256x128"
REQUESTER = "fakeram7_256x32"
DOORBELL = "fakeram7_64x28"

# West to east. Each pair shares one channel; the west column of a pair is mirrored
# (MY) so that the pin edge, which is the left edge in the LEF, faces the channel.
COLUMNS = ["a_outer", "a_middle", "a_inner", "log_0", "log_1", "log_2", "log_3", "b_inner", "b_middle", "b_outer"]
PAIRS = [("a_outer", "a_middle"), ("a_inner", "log_0"), ("log_1", "log_2"), ("log_3", "b_inner"), ("b_middle", "b_outer")]
BUSY_NET = 64


def natural(inst):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", inst.getName())]


def side_distances(block):
    """Hops from each host's ports to every instance: forward from its inputs and back from its
    outputs, along the direction of the signals, over nets of modest fanout."""
    loads_of = {}
    drivers_of = {}
    outputs_of = collections.defaultdict(list)
    inputs_of = collections.defaultdict(list)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        iterms = net.getITerms()
        if len(iterms) > BUSY_NET:
            continue
        drivers, loads = [], []
        for iterm in iterms:
            inst = iterm.getInst().getId()
            if iterm.isOutputSignal():
                drivers.append(inst)
                outputs_of[inst].append(net.getId())
            elif iterm.isInputSignal():
                loads.append(inst)
                inputs_of[inst].append(net.getId())
        loads_of[net.getId()] = loads
        drivers_of[net.getId()] = drivers

    def walk(prefix, direction):
        ahead, nets_of = (loads_of, outputs_of) if direction == "INPUT" else (drivers_of, inputs_of)
        distance = {}
        frontier = set()
        for bterm in block.getBTerms():
            net = bterm.getNet()
            if bterm.getName().startswith(prefix) and bterm.getIoType() == direction and net is not None:
                for inst in ahead.get(net.getId(), []):
                    distance.setdefault(inst, 1)
                    frontier.add(inst)
        hops = 1
        while frontier:
            hops += 1
            following = set()
            for inst in frontier:
                for net in nets_of[inst]:
                    for other in ahead[net]:
                        if other not in distance:
                            distance[other] = hops
                            following.add(other)
            frontier = following
        return distance

    def nearest(prefix):
        forward, backward = walk(prefix, "INPUT"), walk(prefix, "OUTPUT")
        return {inst: min(forward.get(inst, 10 ** 6), backward.get(inst, 10 ** 6)) for inst in set(forward) | set(backward)}

    return nearest("ha_"), nearest("hb_")


def side_index(inst):
    """The first generate index in the name (g_side[1], g_egress[0]), or None."""
    match = re.search(r"\[(\d+)\\?\]", inst.getName())
    return int(match.group(1)) if match else None


def split_sides(insts, host_a, host_b, what, index_of_a):
    """Both halves of a set of per-side macros, A first. Names decide where each side's macros
    carry one index; else the distance to each host's ports does."""
    far = 10 ** 6
    indexes = [side_index(inst) for inst in insts]
    if index_of_a is not None and sorted(indexes) == sorted([0, 1] * (len(insts) // 2)):
        side_a = [inst for inst in insts if side_index(inst) == index_of_a]
        side_b = [inst for inst in insts if side_index(inst) != index_of_a]
        return sorted(side_a, key=natural), sorted(side_b, key=natural)
    ranked = sorted(insts, key=lambda inst: (host_a.get(inst.getId(), far) - host_b.get(inst.getId(), far), inst.getName()))
    half = len(ranked) // 2
    side_a, side_b = ranked[:half], ranked[half:]
    for inst in side_a:
        if host_a.get(inst.getId(), far) >= host_b.get(inst.getId(), far):
            raise SystemExit(f"macros: {inst.getName()} ({what}) is no nearer host A than host B")
    for inst in side_b:
        if host_b.get(inst.getId(), far) >= host_a.get(inst.getId(), far):
            raise SystemExit(f"macros: {inst.getName()} ({what}) is no nearer host B than host A")
    return sorted(side_a, key=natural), sorted(side_b, key=natural)


def index_of_host_a(insts, host_a, host_b):
    """The generate index that stands for host A, from how the indexed macros lean to each host's ports."""
    far = 10 ** 6
    lean = collections.Counter()
    for inst in insts:
        index = side_index(inst)
        if index in (0, 1):
            lean[index] += host_a.get(inst.getId(), far) - host_b.get(inst.getId(), far)
    if lean[0] == lean[1]:
        return None
    return 0 if lean[0] < lean[1] else 1


def classify(block):
    by_master = collections.defaultdict(list)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            by_master[inst.getMaster().getName()].append(inst)
    tables = by_master.pop(TABLE, [])
    logs = sorted(by_master.pop(LOG, []), key=natural)
    requesters = by_master.pop(REQUESTER, [])
    doorbells = by_master.pop(DOORBELL, [])
    if by_master:
        raise SystemExit(f"macros: no place is planned for {sorted(by_master)}")
    if (len(tables), len(requesters), len(doorbells)) != (18, 4, 2) or not 6 <= len(logs) <= 12 or len(logs) % 3:
        raise SystemExit(f"macros: expected 18 {TABLE}, 4 {REQUESTER}, 2 {DOORBELL} and 6 to 12 {LOG}, "
                         f"found {len(tables)}, {len(requesters)}, {len(doorbells)} and {len(logs)}")

    host_a, host_b = side_distances(block)
    named = [inst for inst in tables if "track" in inst.getName().lower()]
    if len(named) == 2:
        trackers = sorted(named, key=natural)
        luts = [inst for inst in tables if inst not in named]
    else:
        # The trackers serve both sides, so they are the two tables that lean least to either host.
        far = 10 ** 6
        lean = sorted(tables, key=lambda i: (abs(host_a.get(i.getId(), far) - host_b.get(i.getId(), far)), i.getName()))
        trackers = sorted(lean[:2], key=natural)
        luts = lean[2:]
    index_of_a = index_of_host_a(luts + requesters + doorbells, host_a, host_b)
    lut_a, lut_b = split_sides(luts, host_a, host_b, "lookup table", index_of_a)
    requester_a, requester_b = split_sides(requesters, host_a, host_b, "requester ID table", index_of_a)
    doorbell_a, doorbell_b = split_sides(doorbells, host_a, host_b, "doorbell table", index_of_a)
    return {
        "a_outer": lut_a[:4], "a_middle": lut_a[4:],
        "a_inner": requester_a + trackers[:1] + doorbell_a,
        "b_inner": requester_b + trackers[1:] + doorbell_b,
        "b_middle": lut_b[4:], "b_outer": lut_b[:4],
        **{f"log_{column}": logs[column * len(logs) // 4:(column + 1) * len(logs) // 4] for column in range(4)},
    }


def column_origins(width, column_width, channel):
    origins = {}
    x = 0.0
    for west, east in PAIRS:
        origins[west] = x
        origins[east] = x + column_width + channel
        x += 2 * column_width + channel
    return origins


def place(block, stacks, settings):
    die = block.getDieArea()
    width, height = odb_io.microns(block, die.xMax()), odb_io.microns(block, die.yMax())
    masters = {inst.getMaster().getName(): inst.getMaster() for column in stacks.values() for inst in column}
    column_width = max(odb_io.microns(block, master.getWidth()) for master in masters.values())
    channel = (width - len(COLUMNS) * column_width) / len(PAIRS)
    if channel < float(settings["CHANNEL_MIN"]):
        raise SystemExit(f"macros: channels of {channel:.2f} um, under the {settings['CHANNEL_MIN']} um needed")
    origins = column_origins(width, column_width, channel)
    mirrored = {west for west, _ in PAIRS}
    grid = 0.048  # M4 track pitch: pins stay on tracks when the macro's y is on it
    # Stacked macros stand apart, because the wire into a pin next to the top edge
    # broke M4 spacing to the obstruction of an abutting macro.
    gap = round(float(settings["MACRO_STACK_GAP"]) / grid) * grid

    placed = []
    for name in COLUMNS:
        top = height
        for inst in stacks[name]:
            master = inst.getMaster()
            macro_width = odb_io.microns(block, master.getWidth())
            macro_height = odb_io.microns(block, master.getHeight())
            # Narrow macros stand at the back of the column, so the room they leave joins the channel.
            x = origins[name] + (0.0 if name in mirrored else column_width - macro_width)
            y = int((top - macro_height) / grid + 1e-6) * grid
            inst.setOrient("MY" if name in mirrored else "R0")
            inst.setLocation(odb_io.dbu(block, x), odb_io.dbu(block, y))
            inst.setPlacementStatus("FIRM")
            placed.append((name, inst.getName(), master.getName(), round(x, 3), round(y, 3), "MY" if name in mirrored else "R0"))
            top = y - gap

    return placed, channel


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input_def")
    parser.add_argument("output_def")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    settings = cells.read_settings(args.settings)
    design = odb_io.load(args.input_def, settings)
    block = odb_io.block_of(design)
    placed, channel = place(block, classify(block), settings)
    with open(args.report, "w") as report:
        report.write(f"channel width {channel:.3f} um\n")
        for row in placed:
            report.write("{:9} {:45} {:16} {:9.3f} {:9.3f} {}\n".format(*row))
    odb_io.save(design, args.output_def)
    return 0


if __name__ == "__main__":
    sys.exit(main())
