"""Scan insertion: swap flops for their scan twins after the floorplan, stitch chains by place after global placement."""
import argparse
import collections
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells  # noqa: E402
import odb_io  # noqa: E402

RESETS = ("rst_core_n", "rst_mgmt_n", "ha_rst_n", "hb_rst_n")
FLOP = re.compile(r"(DFFHQNx\d|SDFHx\d)_ASAP7_75t_(R|L|SL)$")
BAND = 10.0  # um, height of the serpentine rows that order a chain


def port_net(block, name, create=False):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"scan: the design has no port {name}")
    net = bterm.getNet()
    if net is None and create:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


_drivers = {}


def driver(net):
    """(instance, iterm) that drives the net, or (None, bterm) for a port, or (None, None)."""
    key = net.getId()
    if key not in _drivers:
        _drivers[key] = (None, None)
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                _drivers[key] = (None, bterm)
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                _drivers[key] = (iterm.getInst(), iterm)
                break
    return _drivers[key]


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def clock_root(inst):
    """The cell that starts a register's clock tree (the root mux), through buffers, inverters and clock gates."""
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            return None
        source, pin = driver(net)
        if source is None:
            return None
        master = source.getMaster().getName()
        if master.startswith("ICG"):
            iterm = source.findITerm("CLK")
        elif single_input(source) is not None and not FLOP.match(master):
            iterm = single_input(source)
        else:
            return source
    return None


def clock_name(root):
    """The functional source behind a root mux: the clk_core port or a divider flop."""
    if root is None:
        return "none"
    nets = {term.getNet().getId(): term.getNet() for term in root.getITerms()
            if term.isInputSignal() and term.getNet() is not None}
    for net in nets.values():
        iterm = None
        for _ in range(8):
            source, pin = driver(net)
            if source is None:
                if pin is not None and pin.getName() == "clk_core":
                    return "clk_core"
                break
            if FLOP.match(source.getMaster().getName()):
                return f"divider {source.getName()}"
            iterm = single_input(source)
            if iterm is None or iterm.getNet() is None:
                break
            net = iterm.getNet()
    return f"mux {root.getName()}"


def reaches_port(iterm, names, depth=4):
    """Whether the pin's net comes from one of the ports through buffers and inverters only."""
    for _ in range(depth):
        net = iterm.getNet()
        if net is None:
            return False
        source, pin = driver(net)
        if source is None:
            return pin is not None and pin.getName() in names
        iterm = single_input(source)
        if iterm is None:
            return False
    return False


def off_chain(inst, block):
    """Divider flops and the align register run on the clk_core port ahead of the root mux."""
    clock = inst.findITerm("CLK").getNet()
    core = port_net(block, "clk_core")
    align = port_net(block, "clk_align")
    data = inst.findITerm("D").getNet()
    return (core is not None and clock is not None and clock.getId() == core.getId()) or \
        (align is not None and data is not None and data.getId() == align.getId())


def swap(block, settings):
    tech_masters = {master.getName(): master for lib in block.getDataBase().getLibs() for master in lib.getMasters()}
    twins = dict(pair.split(":") for pair in settings["SCAN_FLOPS"].split())
    scan_enable = port_net(block, "scan_en", create=True)
    swapped = kept = 0
    for inst in list(block.getInsts()):
        match = FLOP.match(inst.getMaster().getName())
        if not match or match.group(1) not in twins:
            continue
        if off_chain(inst, block):
            kept += 1
            continue
        twin = tech_masters[f"{twins[match.group(1)]}_ASAP7_75t_{match.group(2)}"]
        # The twin has two pins more, which swapMaster refuses, so the flop is rebuilt under its own name.
        name = inst.getName()
        nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
        odb.dbInst_destroy(inst)
        scan_flop = odb.dbInst_create(block, twin, name)
        for pin, net in nets.items():
            if net is not None:
                scan_flop.findITerm(pin).connect(net)
        scan_flop.findITerm("SE").connect(scan_enable)
        swapped += 1
    return swapped, kept


def serpentine(insts, block):
    def key(inst):
        x, y = inst.getLocation()
        band = int(odb_io.microns(block, y) / BAND)
        return (band, x if band % 2 == 0 else -x)
    return sorted(insts, key=key)


def split_domain(insts, count, block):
    """count chains of near-equal length, from strips of equal population across the die."""
    by_x = sorted(insts, key=lambda inst: (inst.getLocation()[0], inst.getLocation()[1]))
    chains = []
    for index in range(count):
        strip = by_x[index * len(by_x) // count:(index + 1) * len(by_x) // count]
        chains.append(serpentine(strip, block))
    return chains


def chain_counts(domains, total, longest):
    """Chains per domain, in proportion to its flops; the longest chain is reported when the limit can't hold."""
    counts = {name: max(math.ceil(len(members) / longest), 1) for name, members in domains.items()}
    if sum(counts.values()) > total:
        counts = {name: 1 for name in domains}
    while sum(counts.values()) < total:
        name = max(counts, key=lambda n: (len(domains[n]) / counts[n], n))
        counts[name] += 1
    return counts


def carries(net, port):
    """Whether the net is the port's own, or a copy of it through buffers and inverter pairs."""
    inverted = False
    for _ in range(12):
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return not inverted
        source, _ = driver(net)
        kind = source.getMaster().getName() if source is not None else ""
        if source is None or single_input(source) is None or not kind.startswith(("BUF", "INV")):
            return False
        inverted ^= kind.startswith("INV")
        net = single_input(source).getNet()
        if net is None:
            return False
    return False


def gate_output(block, index, tail_net, settings, near):
    """Drive scan_out[index] from the chain's tail, gated by test_mode."""
    out_net = port_net(block, f"scan_out[{index}]", create=True)
    test_mode = port_net(block, "test_mode")
    source, pin = driver(out_net)
    if source is not None:
        others = [iterm for iterm in source.getITerms() if iterm.isInputSignal()]
        gating = [iterm for iterm in others if iterm.getNet() is not None and carries(iterm.getNet(), "test_mode")]
        if len(others) == 2 and len(gating) == 1:
            # The RTL already gates the output: hang the chain on the other input.
            data = next(iterm for iterm in others if iterm.getMTerm().getName() != gating[0].getMTerm().getName())
            data.disconnect()
            data.connect(tail_net)
            return source.getName()
        if single_input(source) is None and source.getMaster().getName().startswith("TIE"):
            odb.dbInst_destroy(source)
        else:
            raise SystemExit(f"scan: scan_out[{index}] is driven by {source.getName()}, which is no test_mode gate")
    master = block.getDataBase().findMaster(settings["SCAN_GATE"])
    gate = odb.dbInst_create(block, master, f"scan_out_gate_{index}")
    inputs = [mterm.getName() for mterm in master.getMTerms() if mterm.getIoType() == "INPUT" and mterm.getSigType() == "SIGNAL"]
    output = next(mterm.getName() for mterm in master.getMTerms() if mterm.getIoType() == "OUTPUT")
    gate.findITerm(inputs[0]).connect(tail_net)
    gate.findITerm(inputs[1]).connect(test_mode)
    gate.findITerm(output).connect(out_net)
    gate.setLocation(*near.getLocation())
    gate.setPlacementStatus("PLACED")
    return gate.getName()


def stitch(block, settings):
    total = int(settings["SCAN_CHAINS"])
    longest = int(settings["SCAN_MAX_LENGTH"])
    domains = collections.defaultdict(list)
    first_stage = set()
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("SDFH"):
            continue
        root = clock_root(inst)
        if root is None:
            raise SystemExit(f"scan: the clock of {inst.getName()} comes from no root mux")
        domains[clock_name(root)].append(inst)
        if reaches_port(inst.findITerm("D"), RESETS, depth=16):
            first_stage.add(inst.getName())

    counts = chain_counts(domains, total, longest)
    rows = []
    index = 0
    for domain in sorted(domains):
        for chain in split_domain(domains[domain], counts[domain], block):
            # A synchronizer's first stage never ends a chain.
            if chain[-1].getName() in first_stage:
                last = max(position for position, inst in enumerate(chain) if inst.getName() not in first_stage)
                chain.append(chain.pop(last))
            previous = port_net(block, f"scan_in[{index}]", create=True)
            for inst in chain:
                si = inst.findITerm("SI")
                si.disconnect()
                si.connect(previous)
                previous = inst.findITerm("QN").getNet()
                if previous is None:
                    previous = odb.dbNet_create(block, f"scan_qn_{inst.getId()}")
                    inst.findITerm("QN").connect(previous)
            gate = gate_output(block, index, previous, settings, chain[-1])
            rows.append((index, domain, len(chain), chain[0].getName(), chain[-1].getName(), gate))
            index += 1
    worst = max(row[2] for row in rows)
    if worst > longest:
        print(f"scan: {sum(len(m) for m in domains.values())} flops in {total} chains give chains of up to {worst}, "
              f"over the {longest} allowed", file=sys.stderr)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["swap", "stitch"])
    parser.add_argument("input_def")
    parser.add_argument("output_def")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    settings = cells.read_settings(args.settings)
    design = odb_io.load(args.input_def, settings)
    block = odb_io.block_of(design)
    with open(args.report, "w") as report:
        if args.step == "swap":
            swapped, kept = swap(block, settings)
            report.write(f"scan flops {swapped}\nflops kept off the chains {kept}\n")
        else:
            report.write(f"{'chain':>5} {'length':>6}  domain / first / last / output gate\n")
            for index, domain, length, first, last, gate in stitch(block, settings):
                report.write(f"{index:5d} {length:6d}  {domain} / {first} / {last} / {gate}\n")
    odb_io.save(design, args.output_def)
    return 0


if __name__ == "__main__":
    sys.exit(main())
