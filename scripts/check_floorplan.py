"""Holds a placed DEF and the flow settings to the floorplan and scan targets of the specification.

Run in OpenROAD's Python: openroad -python -exit scripts/check_floorplan.py --def D --settings S --pins P --outline O
"""
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow"))
import cells  # noqa: E402
import odb_io  # noqa: E402

RESETS = ("rst_core_n", "rst_mgmt_n", "ha_rst_n", "hb_rst_n")
M7_PITCH = 0.064
M7_OFFSET = 0.016


class Results:
    def __init__(self, pending=()):
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.pending = set(pending)

    def item(self, name, ok, detail=""):
        key = "floorplan_" + re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")
        if key in self.pending and ok:
            verdict = "FAIL"
            detail = f"listed in pending as {key}, but passes: remove the row"
            self.failed += 1
        elif key in self.pending:
            verdict = "OPEN"
            self.open += 1
        elif ok:
            verdict = "PASS"
            self.passed += 1
        else:
            verdict = "FAIL"
            self.failed += 1
        print(f"{verdict} {name}" + (f": {detail}" if detail else "") + f" [{key}]")


def read_pending(path):
    keys = []
    if path:
        for line in open(path):
            words = line.split()
            if words and not words[0].startswith("#") and ":" not in words[0]:
                keys.append(words[0])
    return keys


def um(block, value):
    return odb_io.microns(block, value)


# OUTLINE AND UTILIZATION
def check_outline(block, settings, outline, results):
    die = block.getDieArea()
    width, height = um(block, die.dx()), um(block, die.dy())
    aspect = height / width
    target = float(settings["ASPECT_RATIO"])
    results.item("outline ratio", abs(aspect - target) <= 0.05, f"{width:.3f} x {height:.3f} um, {aspect:.3f} against {target}")
    results.item("outline follows the synthesis",
                 abs(width - outline["width"]) < 0.01 and abs(height - outline["height"]) < 0.01,
                 f"outline derivation {outline['width']} x {outline['height']} um")
    planned = outline["utilization_pct"]
    results.item("planned utilization", abs(planned - float(settings["UTILIZATION"])) <= 1.0,
                 f"{planned}% against {settings['UTILIZATION']}%")
    # Fill cells only close the rows, so a routed design is counted without them.
    cell_area = sum(um(block, inst.getMaster().getWidth()) * um(block, inst.getMaster().getHeight())
                    for inst in block.getInsts() if inst.getMaster().getType() != "CORE_SPACER")
    actual = 100.0 * cell_area / (width * height)
    results.item("placed utilization", actual <= float(settings["UTILIZATION"]) + 10,
                 f"{actual:.1f}% of the core with taps, repair buffers and macros")


# MACROS
def pin_edge(inst):
    """The side on which the macro's pins stand: the LEF puts them all on the left edge."""
    return {"R0": "west", "MY": "east"}.get(inst.getOrient())


def check_macros(block, settings, results):
    die = block.getDieArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    counts = collections.Counter(inst.getMaster().getName() for inst in macros)
    expected = dict((name, int(count)) for name, count in (pair.split(":") for pair in settings["MACRO_COUNTS"].split()))
    results.item("macro count", counts == expected, f"{dict(counts)} against {expected}")

    unplaced = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("FIRM", "FIXED", "LOCKED", "COVER")]
    results.item("macros fixed", not unplaced, ", ".join(unplaced[:4]))

    boxes = {inst.getName(): inst.getBBox() for inst in macros}
    outside = [name for name, box in boxes.items()
               if box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax()]
    results.item("macros inside the die", not outside, ", ".join(outside[:4]))

    overlapping = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                overlapping.append(f"{first} and {second}")
    results.item("macros apart", not overlapping, "; ".join(overlapping[:3]))

    turned = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if pin_edge(inst) is None]
    results.item("macro orientation R0 or MY", not turned, ", ".join(turned[:4]))

    # Each pin edge looks onto a channel: no macro within the least channel width beyond it.
    channel = odb_io.dbu(block, float(settings["CHANNEL_MIN"]))
    blocked = []
    for inst in macros:
        side = pin_edge(inst)
        if side is None:
            continue
        box = boxes[inst.getName()]
        x0, x1 = (box.xMin() - channel, box.xMin()) if side == "west" else (box.xMax(), box.xMax() + channel)
        if x0 < die.xMin() or x1 > die.xMax():
            blocked.append(f"{inst.getName()} faces the die edge")
            continue
        for other, other_box in boxes.items():
            if other != inst.getName() and other_box.xMin() < x1 and x0 < other_box.xMax() \
                    and other_box.yMin() < box.yMax() and box.yMin() < other_box.yMax():
                blocked.append(f"{inst.getName()} faces {other}")
                break
    results.item(f"pin edges face channels of {settings['CHANNEL_MIN']} um", not blocked, "; ".join(blocked[:3]))

    # Columns hang from the north edge: every macro has the edge or another macro right above it,
    # the stacking gap of the settings away.
    gap = odb_io.dbu(block, float(settings["MACRO_STACK_GAP"])) + 100
    hanging = []
    for inst in macros:
        box = boxes[inst.getName()]
        if box.yMax() == die.yMax():
            continue
        above = [other for other in boxes.values() if other.yMin() >= box.yMax() and other.yMin() - box.yMax() <= gap
                 and other.xMin() < box.xMax() and box.xMin() < other.xMax()]
        if not above:
            hanging.append(inst.getName())
    results.item("macro columns from the north edge", not hanging, ", ".join(hanging[:4]))

    west = min(box.xMin() for box in boxes.values()) if boxes else None
    east = max(box.xMax() for box in boxes.values()) if boxes else None
    results.item("macros flush with the west and east edges", west == die.xMin() and east == die.xMax(),
                 f"{um(block, west or 0):.3f} and {um(block, east or 0):.3f} um")

    # The log stands in the centre columns, the 42 um tables in the outer ones.
    log_boxes = [boxes[inst.getName()] for inst in macros if inst.getMaster().getName() == "fakeram_256x128"]
    if log_boxes:
        left = min(box.xMin() for box in log_boxes)
        right = max(box.xMax() for box in log_boxes)
        stray = [inst.getName() for inst in macros if inst.getMaster().getName() != "fakeram_256x128"
                 and boxes[inst.getName()].xMin() < right and left < boxes[inst.getName()].xMax()]
        results.item("log macros alone in the centre columns", not stray, ", ".join(stray[:4]))

    # The trackers look across a channel at the log.
    far_trackers = []
    for inst in macros:
        if "track" not in inst.getName().lower():
            continue
        box = boxes[inst.getName()]
        facing = [other for other in log_boxes if abs(other.xMin() - box.xMax()) <= channel * 4
                  or abs(box.xMin() - other.xMax()) <= channel * 4]
        if not facing:
            far_trackers.append(inst.getName())
    results.item("trackers in the innermost columns", not far_trackers, ", ".join(far_trackers))

    # Rows keep their halo from the macros: no cell closer than it.
    halo = odb_io.dbu(block, float(settings["MACRO_ROW_HALO"])) - 1
    close = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for other in boxes.values():
            if box.xMin() < other.xMax() + halo and other.xMin() - halo < box.xMax() \
                    and box.yMin() < other.yMax() + halo and other.yMin() - halo < box.yMax():
                close.append(inst.getName())
                break
        if len(close) > 3:
            break
    results.item("macro keep-out", not close, ", ".join(close[:3]))


# PINS
def read_order(path):
    edges = {}
    order = []
    current = None
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] in ("west", "east", "south", "north"):
            layers = [word for word in words[1:] if re.fullmatch(r"M\d+", word)]
            current = words[0]
            edges[current] = layers
        elif current:
            fixed = words[-1].startswith("@")
            for name in (words[:-1] if fixed else words):
                order.append((current, name, fixed, len(words) - (1 if fixed else 0) > 1))
    return edges, order


def check_pins(block, pins_path, results):
    die = block.getDieArea()
    edges, order = read_order(pins_path)
    terms = collections.defaultdict(list)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", bterm.getName())
        terms[base].append(bterm)

    wrong = []
    unplaced = []
    positions = collections.defaultdict(list)
    listed = set()
    for edge, name, fixed, interleaved in order:
        listed.add(name)
        bits = sorted(terms.get(name, []), key=lambda t: int(re.search(r"\[(\d+)\]$", t.getName()).group(1))
                      if t.getName().endswith("]") else -1)
        if not bits:
            wrong.append(f"{name} is no port")
        for bterm in bits:
            pins = list(bterm.getBPins())
            if not pins:
                unplaced.append(bterm.getName())
                continue
            box = pins[0].getBoxes()[0]
            layer = box.getTechLayer().getName()
            side = ("west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax()
                    else "south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax() else "inside")
            if side != edge or layer not in edges[edge]:
                wrong.append(f"{bterm.getName()} on {side} {layer}, planned {edge} {' '.join(edges[edge])}")
            along = (box.yMin() + box.yMax()) // 2 if edge in ("west", "east") else (box.xMin() + box.xMax()) // 2
            if not fixed and not interleaved:
                positions[edge].append((along, bterm.getName()))
    missing = sorted(set(terms) - listed)
    results.item("every port in the pin order", not missing, ", ".join(missing[:5]))
    results.item("every pin placed", not unplaced, ", ".join(unplaced[:5]))
    results.item("pin sides and layers", not wrong, "; ".join(wrong[:4]))

    backwards = []
    for edge, row in positions.items():
        for (first, first_name), (second, second_name) in zip(row, row[1:]):
            if second <= first:
                backwards.append(f"{second_name} before {first_name} on the {edge} edge")
                break
    results.item("pin order along each edge", not backwards, "; ".join(backwards))


# ROUTING LAYERS, TRACKS AND SUPPLY
def check_layers(block, settings, results):
    tech = block.getDataBase().getTech()
    top = settings["SIGNAL_LAYERS"].split("-")[-1]
    results.item("signal routing ends on M7", top == "M7", f"settings give {settings['SIGNAL_LAYERS']}")
    grid = block.findTrackGrid(tech.findLayer("M7"))
    die = block.getDieArea()
    pitch, offset = odb_io.dbu(block, M7_PITCH), odb_io.dbu(block, M7_OFFSET)
    full = list(range(offset, die.xMax() + 1, pitch))
    keep, of = int(settings["M7_TRACK_KEEP"]), int(settings["M7_TRACK_OF"])
    wanted = {track for index, track in enumerate(full) if index % of < keep}
    have = set(grid.getGridX()) if grid is not None else set()
    results.item("every third M7 track left to the top", (keep, of) == (2, 3) and have == wanted,
                 f"{len(have)} of {len(full)} vertical M7 tracks")

    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            if not layers or not layers <= set(settings["SUPPLY_PIN_LAYERS"].split()):
                high.append(f"{bterm.getName()} pins on {sorted(layers)}")
        else:
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer().getRoutingLevel() > tech.findLayer("M7").getRoutingLevel():
                        high.append(f"{bterm.getName()} on {box.getTechLayer().getName()}")
    results.item("supply pins on M8 and M9, signal pins up to M7", not high, "; ".join(high[:4]))

    straps = collections.defaultdict(set)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for wire in net.getSWires():
                for box in wire.getWires():
                    if box.getTechLayer() is not None:
                        straps[net.getName()].add(box.getTechLayer().getName())
    bare = [f"{net} lacks {layer}" for net in (settings["POWER_NET"], settings["GROUND_NET"])
            for layer in ("M1", "M5", "M6", "M8", "M9") if layer not in straps.get(net, set())]
    results.item("power grid on M1, M5, M6, M8 and M9", not bare, "; ".join(bare[:4]))


# ROUTED WIRES
# The routed wires are read from the DEF text: a session holds a routed design of this
# size only slowly, and the wire iterators differ between database versions.
LAYER_LEVEL = re.compile(r"^M(\d+)$")


def def_statements(path, section, required=True):
    """Statements (lists of tokens, up to each ';') of one DEF section."""
    inside = False
    tokens = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[0] == section
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                return
            for word in words:
                if word == ";":
                    yield tokens
                    tokens = []
                else:
                    tokens.append(word)
    if required:
        raise ValueError(f"no {section} section in {path}")


def via_layers(path):
    """Metal layers of each via that the DEF defines, by name."""
    vias = {}
    for tokens in def_statements(path, "VIAS", required=False):
        if tokens and tokens[0] == "-":
            layers = [token for token in tokens if LAYER_LEVEL.match(token)]
            vias[tokens[1]] = set(layers)
    return vias


def routed_segments(tokens):
    """(layer, via or None, x values) of each routing part of one NETS statement, in DEF units."""
    layer = None
    x_values = []
    last_x = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            if layer is not None:
                yield layer, None, x_values
            layer = tokens[index + 1]
            x_values = []
            index += 2
            continue
        if layer is not None and token == "(":
            close = tokens.index(")", index)
            point = tokens[index + 1:close]
            if point and point[0] != "*":
                last_x = int(point[0])
            if last_x is not None:
                x_values.append(last_x)
            index = close + 1
            continue
        if token == "MASK":
            index += 2
            continue
        if layer is not None and token in ("RECT", "VIRTUAL"):
            close = tokens.index(")", index)
            index = close + 1
            continue
        if layer is not None and tokens[index - 1] == ")" and last_x is not None \
                and not token.startswith(("+", "-")) and token not in ("TAPER", "STYLE", "TAPERRULE"):
            yield layer, token, [last_x]
        index += 1
    if layer is not None:
        yield layer, None, x_values


def check_routing(def_path, settings, results):
    units = None
    with open(def_path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                break
            if line.startswith(("NETS", "COMPONENTS")):
                break
    if units is None:
        raise ValueError(f"no UNITS line in {def_path}")
    top = settings["SIGNAL_LAYERS"].split("-")[-1]
    allowed = int(LAYER_LEVEL.match(top).group(1))
    pitch, offset = round(M7_PITCH * units), round(M7_OFFSET * units)
    keep, of = int(settings["M7_TRACK_KEEP"]), int(settings["M7_TRACK_OF"])
    defined = via_layers(def_path)

    def reserved_between(x_min, x_max):
        first = max(0, -(-(x_min - offset - pitch // 2) // pitch))
        for index in range(first, (x_max - offset + pitch // 2) // pitch + 1):
            track = offset + index * pitch
            if index % of >= keep and x_min - pitch // 2 < track < x_max + pitch // 2:
                return track
        return None

    # Block metal on M7 stays off every track the top owns.
    high, crossing = [], []
    routed = 0
    for tokens in def_statements(def_path, "NETS"):
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1]
        for layer, via, x_values in routed_segments(tokens):
            routed += 1
            if via is None:
                layers = {layer}
            else:
                layers = defined.get(via) or {f"M{level}" for level in re.findall(r"(\d)", via)[:2]}
            levels = [int(LAYER_LEVEL.match(item).group(1)) for item in layers if LAYER_LEVEL.match(item)]
            if any(level > allowed for level in levels):
                high.append(f"{name} on {sorted(layers)}")
            if "M7" in layers and x_values:
                track = reserved_between(min(x_values), max(x_values))
                if track is not None:
                    crossing.append(f"{name} at x {track / units:.3f} um")
    if routed == 0:
        return
    results.item(f"routed signal wires up to {top}", not high, "; ".join(high[:4]))
    results.item("routed M7 wires clear of the top's tracks", not crossing,
                 f"{len(crossing)} shapes, " + "; ".join(crossing[:4]) if crossing else f"{routed} routed parts read")


# SCAN
_drivers = {}


def driver(net):
    key = net.getId()
    if key not in _drivers:
        _drivers[key] = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    return _drivers[key]


def lone_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def tree_root(inst):
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet() if iterm is not None else None
        source = driver(net) if net is not None else None
        if source is None:
            return None
        name = source.getMaster().getName()
        if name.startswith("ICG"):
            iterm = source.findITerm("CLK")
        elif lone_input(source) is not None and not re.match(r"(DFF|SDF)", name):
            iterm = lone_input(source)
        else:
            return source.getName()
    return None


def from_port(net, name):
    """Whether the net carries the port's value, through buffers and inverter pairs (repair adds them)."""
    inverted = False
    for _ in range(12):
        if any(bterm.getName() == name for bterm in net.getBTerms()):
            return not inverted
        source = driver(net)
        kind = source.getMaster().getName() if source is not None else ""
        if source is None or lone_input(source) is None or not kind.startswith(("BUF", "INV")):
            return False
        inverted ^= kind.startswith("INV")
        net = lone_input(source).getNet()
        if net is None:
            return False
    return False


def from_reset(inst):
    iterm = inst.findITerm("D")
    for _ in range(16):
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            return False
        if any(bterm.getName() in RESETS for bterm in net.getBTerms()):
            return True
        source = driver(net)
        iterm = lone_input(source) if source is not None else None
    return False


def check_scan(block, settings, results):
    total = int(settings["SCAN_CHAINS"])
    longest = int(settings["SCAN_MAX_LENGTH"])
    scan_flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}

    def following(net):
        """The scan inputs and gates that a net reaches through buffers and inverters."""
        found, nets = [], [net]
        for _ in range(64):
            ahead = []
            for each in nets:
                for iterm in each.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    inst = iterm.getInst()
                    name = inst.getMaster().getName()
                    if name.startswith("SDFH"):
                        if iterm.getMTerm().getName() == "SI":
                            found.append(inst)
                    elif lone_input(inst) is not None:
                        out = next((term.getNet() for term in inst.getITerms() if term.isOutputSignal()), None)
                        if out is not None:
                            ahead.append(out)
                    else:
                        found.append(inst)
            nets = ahead
        return found

    # The port net, and the nets behind the buffers that the tree builder may put on it.
    port_nets = set()
    pending = [block.findBTerm("clk_core").getNet()]
    while pending:
        net = pending.pop()
        if net.getId() in port_nets:
            continue
        port_nets.add(net.getId())
        for term in net.getITerms():
            inst = term.getInst()
            if term.isInputSignal() and re.match(r"(BUF|INV)", inst.getMaster().getName()):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())

    def clocked_by_port(inst):
        net = inst.findITerm("CLK").getNet()
        return net is not None and net.getId() in port_nets

    on_chain_dividers = [name for name, inst in scan_flops.items() if clocked_by_port(inst)]
    results.item("dividers and align register off the chains", not on_chain_dividers, ", ".join(on_chain_dividers[:4]))
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFFHQN", inst.getMaster().getName())
             and not clocked_by_port(inst)]
    results.item("every other flop scanned", not plain, f"{len(plain)} plain flops, such as {', '.join(plain[:3])}" if plain else "")

    chains = []
    problems = []
    for index in range(total):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm is not None else None
        out = block.findBTerm(f"scan_out[{index}]")
        out_net = out.getNet() if out is not None else None
        gate = driver(out_net) if out_net is not None else None
        while gate is not None and lone_input(gate) is not None and lone_input(gate).getNet() is not None:
            gate = driver(lone_input(gate).getNet())
        chain = []
        tail_gate = None
        while net is not None and len(chain) <= len(scan_flops):
            reached = following(net)
            flops = [inst for inst in reached if inst.getName() in scan_flops]
            if gate is not None and gate.getName() in {inst.getName() for inst in reached}:
                tail_gate = gate
            if len(flops) != 1:
                break
            chain.append(flops[0])
            net = flops[0].findITerm("QN").getNet()
        gated = tail_gate is not None and any(
            from_port(term.getNet(), "test_mode") for term in tail_gate.getITerms()
            if term.isInputSignal() and term.getNet() is not None)
        if not chain:
            problems.append(f"chain {index} is not stitched")
        elif not gated:
            problems.append(f"scan_out[{index}] is not its chain's end gated by test_mode")
        chains.append(chain)
    results.item(f"{total} chains from scan_in to scan_out", not problems, "; ".join(problems[:3]))

    lengths = [len(chain) for chain in chains]
    results.item(f"chains of at most {longest}", lengths and max(lengths) <= longest,
                 f"lengths {min(lengths)} to {max(lengths)}" if lengths else "")
    stitched = sum(lengths)
    results.item("every scan flop on a chain", stitched == len(scan_flops), f"{stitched} of {len(scan_flops)}")

    mixed = []
    for index, chain in enumerate(chains):
        roots = {tree_root(inst) for inst in chain}
        if len(roots) > 1 or None in roots:
            mixed.append(f"chain {index} spans {sorted(str(r) for r in roots)[:3]}")
    results.item("each chain in one clock domain", not mixed, "; ".join(mixed[:3]))

    ends = [f"chain {index}" for index, chain in enumerate(chains) if chain and from_reset(chain[-1])]
    results.item("no chain ends on a synchronizer's first stage", not ends, ", ".join(ends))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--pending", help="open items by key; a listed item that fails is reported OPEN")
    args = parser.parse_args()
    results = Results(read_pending(args.pending))
    settings = cells.read_settings(args.settings)
    try:
        outline = json.load(open(args.outline))
        design = odb_io.load(args.def_path, settings)
        block = odb_io.block_of(design)
    except Exception as error:  # a check that cannot read its inputs fails
        results.item("inputs read", False, str(error))
        print(f"floorplan: {results.passed} passed, {results.failed} failed")
        return 1
    for check in (lambda: check_outline(block, settings, outline, results),
                  lambda: check_macros(block, settings, results),
                  lambda: check_pins(block, args.pins, results),
                  lambda: check_layers(block, settings, results),
                  lambda: check_routing(args.def_path, settings, results),
                  lambda: check_scan(block, settings, results)):
        try:
            check()
        except Exception as error:
            results.item("check ran", False, f"{type(error).__name__}: {error}")
    print(f"{results.open} open items listed in pending")
    print(f"floorplan: {results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
