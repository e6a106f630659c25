"""Scan chains traced through a gate netlist, for the shift testbench and its broken-chain case."""
import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
SCAN_FLOP = re.compile(r"SDFH\w*_ASAP7_75t_(R|L|SL)$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NET = r"(?:\\\S+\s*|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*({NET})?\s*\)")
ASSIGN = re.compile(rf"^\s*assign\s+({NET})\s*=\s*({NET})\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def pin_directions(paths):
    """{cell: {pin: direction}} from LEF."""
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise SystemExit(f"scan_chains: missing {path}")
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {}
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                cells[name][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def clean(net):
    return net.strip()


class Netlist:
    def __init__(self, path, directions):
        self.text = open(path).read()
        self.instances = {}     # name: (cell, {pin: net}, start, end)
        self.driver = {}        # net: (instance, pin)
        self.ports = set()
        self.aliases = {}       # net: net that drives it through an assign
        body = self.text
        for match in INSTANCE.finditer(body):
            cell, name = match.group(1), clean(match.group(2))
            if cell in KEYWORDS:
                continue
            if cell not in directions:
                raise SystemExit(f"scan_chains: unknown cell {cell} ({name})")
            pins = {pin: clean(net) for pin, net in CONNECTION.findall(match.group(3)) if net}
            self.instances[name] = (cell, pins, match.start(3), match.end(3))
            for pin, net in pins.items():
                if directions[cell].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
        for target, source in ASSIGN.findall(body):
            self.aliases[clean(target)] = clean(source)
        if not self.instances:
            raise SystemExit(f"scan_chains: no cell instances in {path}")

    def source(self, net):
        for _ in range(8):
            if net in self.driver or net not in self.aliases:
                break
            net = self.aliases[net]
        return net, self.driver.get(net)


def behind_buffers(netlist, net):
    """The first driver behind buffers and inverters: (net, driver or None, inversions)."""
    inversions = 0
    for _ in range(1000):
        net, found = netlist.source(net)
        if found is None:
            return net, None, inversions
        cell, pins, _, _ = netlist.instances[found[0]]
        if cell.startswith(("BUF", "HB")):
            net = pins["A"]
        elif cell.startswith(("INV", "CKINV")):
            inversions += 1
            net = pins["A"]
        else:
            return net, found, inversions
    raise SystemExit(f"scan_chains: {net} is behind a loop of buffers")


def trace(netlist, index):
    """The flops of chain index from scan_in to scan_out, and whether scan_out is inverted."""
    port = f"scan_out[{index}]"
    # Port buffers may stand between the test_mode gate and the port.
    net, found, inversions = behind_buffers(netlist, port)
    if found is None:
        raise SystemExit(f"scan_chains: {port} has no driving cell")
    gate, _ = found
    cell, pins, _, _ = netlist.instances[gate]
    if not cell.startswith("AND2"):
        raise SystemExit(f"scan_chains: {port} is driven by {cell} {gate}, not by the test_mode gate")
    inputs = [pins.get("A"), pins.get("B")]
    flops = []
    inverted = inversions % 2 == 1
    for start in inputs:
        _, found, _ = behind_buffers(netlist, start)
        if found is not None and SCAN_FLOP.match(netlist.instances[found[0]][0]):
            net = start
            break
    else:
        raise SystemExit(f"scan_chains: no scan flop behind the gate of {port}")
    for _ in range(100000):
        net, found = netlist.source(net)
        if found is None:
            if net == f"scan_in[{index}]":
                flops.reverse()
                return flops, inverted
            raise SystemExit(f"scan_chains: chain {index} reaches {net} in place of scan_in[{index}]")
        name, pin = found
        cell, pins, _, _ = netlist.instances[name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(name)
            inverted = not inverted
            net = pins["SI"]
        elif cell.startswith("BUF") or cell.startswith("HB"):
            net = pins["A"]
        elif cell.startswith(("INV", "CKINV")):
            inverted = not inverted
            net = pins["A"]
        else:
            raise SystemExit(f"scan_chains: chain {index} runs into {cell} {name}")
    raise SystemExit(f"scan_chains: chain {index} does not end")


def read_report(path):
    lengths = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0].isdigit() and words[1].isdigit():
            lengths[int(words[0])] = int(words[1])
    if not lengths:
        raise SystemExit(f"scan_chains: no chains in {path}")
    return lengths


def lefs(platform, macros):
    return [os.path.join(platform, "lef", name) for name in CELL_LEFS] + \
        [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]


def write_table(args, netlist):
    lengths = read_report(args.report)
    if sorted(lengths) != list(range(args.chains)):
        raise SystemExit(f"scan_chains: the report lists chains {sorted(lengths)}, expected 0 to {args.chains - 1}")
    rows = []
    print(f"{'chain':>5} {'report':>7} {'netlist':>8} {'inverted':>9}")
    for index in range(args.chains):
        flops, inverted = trace(netlist, index)
        note = "" if len(flops) == lengths[index] else "  lengths differ"
        print(f"{index:5d} {lengths[index]:7d} {len(flops):8d} {int(inverted):9d}{note}")
        rows.append((lengths[index], inverted))
    with open(args.table, "w") as table:
        table.write(f"localparam int CHAINS = {args.chains};\n")
        table.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(row[0]) for row in rows) + "};\n")
        table.write("localparam bit INVERT [CHAINS] = '{" + ", ".join(str(int(row[1])) for row in rows) + "};\n")


def write_broken(args, netlist):
    """Skip one flop: the flop after it takes its scan input from the skipped flop's own scan input."""
    flops, _ = trace(netlist, args.chain)
    position = args.position if args.position is not None else len(flops) // 2
    if not 0 < position < len(flops):
        raise SystemExit(f"scan_chains: chain {args.chain} has {len(flops)} flops, no position {position}")
    skipped = netlist.instances[flops[position - 1]]
    target = netlist.instances[flops[position]]
    old_net, new_net = target[1]["SI"], skipped[1]["SI"]
    pins = netlist.text[target[2]:target[3]]
    edited, count = re.subn(rf"\.SI\(\s*{re.escape(old_net)}\s*\)", f".SI({new_net} )", pins)
    if count != 1:
        raise SystemExit(f"scan_chains: could not rewire the scan input of {flops[position]}")
    with open(args.broken, "w") as out:
        out.write(netlist.text[:target[2]] + edited + netlist.text[target[3]:])
    print(f"chain {args.chain}: {flops[position]} now takes SI from {new_net}, "
          f"so {flops[position - 1]} is skipped and the chain has {len(flops) - 1} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--macros", default="fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x28")
    parser.add_argument("--platform", default=PLATFORM)
    parser.add_argument("--chains", type=int, default=32)
    parser.add_argument("--report", help="chain report of the stitch step")
    parser.add_argument("--table", help="chain table to write for the testbench")
    parser.add_argument("--broken", help="netlist copy to write with one link broken")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int)
    args = parser.parse_args()
    if not os.path.isfile(args.netlist) or os.path.getsize(args.netlist) == 0:
        raise SystemExit(f"scan_chains: netlist {args.netlist} is missing or empty")
    netlist = Netlist(args.netlist, pin_directions(lefs(args.platform, args.macros.split())))
    if args.broken:
        write_broken(args, netlist)
    if args.table:
        if not args.report:
            raise SystemExit("scan_chains: --table needs --report")
        write_table(args, netlist)
    return 0


if __name__ == "__main__":
    sys.exit(main())
