"""Simulation models and file lists for the reset and scan checks."""
import argparse
import json
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog")
CELL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
)
FAKERAM_FILES = ("fakeram_256x64.v", "fakeram_256x128.v", "fakeram7_256x32.v")
OWN_MODELS = ("tb/models/fakeram7_64x28.sv",)
OR_WRITE = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
REPLACED_FLOPS = re.compile(r"^module (DFFHQNx[123]|SDFHx[1-4])_ASAP7_75t_R \(.*?^endmodule\n", re.M | re.S)
CLOCK_PORT = "clk_core"
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
FLOP = re.compile(rf"\b((?:DFF|SDF)\w*_ASAP7_75t_(?:R|L|SL))(\s+{NAME}\s*)\((.*?)\);", re.S)
BUFFER = re.compile(rf"\b((?:BUF|HB)\w*_ASAP7_75t_(?:R|L|SL))\s+{NAME}\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]+)?\s*\)")


def read(path):
    if not os.path.isfile(path):
        raise SystemExit(f"sim_files: missing {path}")
    return open(path).read()


def write_if_changed(path, text):
    """Replace the file in one step, so that a run started beside this one never reads half of it."""
    if os.path.isfile(path) and open(path).read() == text:
        return
    temporary = f"{path}.{os.getpid()}"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)


def cell_models(model_dir):
    """Copies of the kit's RVT models under the LVT and SLVT names, which the kit lacks."""
    os.makedirs(model_dir, exist_ok=True)
    paths = []
    for name in CELL_FILES:
        text = REPLACED_FLOPS.sub("", read(os.path.join(KIT, "stdcell", name)))
        for suffix, vt in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
            copy = re.sub(r"(\w)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{suffix}", text)
            path = os.path.join(model_dir, name.replace("RVT", vt))
            write_if_changed(path, copy)
            paths.append(path)

    # The flops that synthesis and scan insertion use update as non-blocking assignments, as
    # in the kit's own dff.v. With the kit's primitives at zero delay, a flop whose clock passes
    # more gates or tree buffers could take its neighbour's new value in the same edge.
    lines = []
    for suffix in ("R", "L", "SL"):
        for size in (1, 2, 3):
            lines += [f"module DFFHQNx{size}_ASAP7_75t_{suffix} (QN, D, CLK);", "  output reg QN;",
                      "  input D, CLK;", "  always @(posedge CLK) QN <= ~D;", "endmodule"]
        for size in (1, 2, 3, 4):
            lines += [f"module SDFHx{size}_ASAP7_75t_{suffix} (QN, D, SE, SI, CLK);", "  output reg QN;",
                      "  input D, SE, SI, CLK;", "  always @(posedge CLK) QN <= ~(SE ? SI : D);", "endmodule"]
    path = os.path.join(model_dir, "flops.v")
    write_if_changed(path, "\n".join(lines) + "\n")
    paths.append(path)

    # Tap and fill cells of a placed netlist have no ports.
    lines = []
    for suffix in ("R", "L", "SL"):
        for cell in ("TAPCELL", "TAPCELL_WITH_FILLER", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2",
                     "DECAPx4", "DECAPx6", "DECAPx10"):
            lines.append(f"module {cell}_ASAP7_75t_{suffix}; endmodule")
    path = os.path.join(model_dir, "physical_cells.v")
    write_if_changed(path, "\n".join(lines) + "\n")
    paths.append(path)

    # The kit's fakeram ORs a write into the old word, so a word that starts unknown
    # stays unknown after the reset sweep. The copies write plainly, as the macro does.
    for name in FAKERAM_FILES:
        text = read(os.path.join(KIT, name))
        if text.count(OR_WRITE) != 1:
            raise SystemExit(f"sim_files: the write of {name} is not the expected one")
        path = os.path.join(model_dir, name)
        write_if_changed(path, text.replace(OR_WRITE, "mem[addr_in] <= wd_in;"))
        paths.append(path)
    return paths


def unreset(source, signal, out_dir):
    """A copy of an RTL file with the assignment of one register taken out of its reset branch."""
    text = read(source)
    line = re.compile(rf"^\s*{re.escape(signal)} <= [^;]+;\n", re.M)
    removed = 0
    pieces = []
    last = 0
    for branch in re.finditer(r"if \(!rst\w*\)[^\n]*begin\n(.*?)^\s*end else", text, re.M | re.S):
        body, count = line.subn("", branch.group(1))
        removed += count
        pieces += [text[last:branch.start(1)], body]
        last = branch.end(1)
    pieces.append(text[last:])
    if removed != 1:
        raise SystemExit(f"sim_files: {removed} reset assignments of {signal} in {source}, expected 1")
    os.makedirs(out_dir, exist_ok=True)
    path = os.path.join(out_dir, os.path.basename(source))
    write_if_changed(path, "".join(pieces))
    print(f"took the reset of {signal} out of a copy of {source}: {path}")
    return path


def clock_flops(sources, out_dir):
    """Copies of the files that hold the flops clocked from the clk_core port ahead of the root
    mux (dividers and align register), with those flops on a model that switches in the clock
    edge itself. Otherwise a divided clock rises only after the clk_core flops have taken their
    new values, and every flop on clk_host or clk_mgmt captures a crossing one cycle early."""
    copies = {}
    cells = set()
    for source in sources:
        text = read(source)
        clock_nets = {CLOCK_PORT}
        while True:
            found = {dict(PIN.findall(match.group(2))).get("Y", "").strip() for match in BUFFER.finditer(text)
                     if dict(PIN.findall(match.group(2))).get("A", "").strip() in clock_nets}
            if found - {""} <= clock_nets:
                break
            clock_nets |= found - {""}

        def retype(match):
            if dict(PIN.findall(match.group(3))).get("CLK", "").strip() not in clock_nets:
                return match.group(0)
            cells.add(match.group(1))
            print(f"clock flop at the edge: {match.group(2).strip()} ({match.group(1)})")
            return f"{match.group(1)}_clock_edge{match.group(2)}({match.group(3)});"

        edited = FLOP.sub(retype, text)
        if edited != text:
            os.makedirs(out_dir, exist_ok=True)
            copies[source] = os.path.join(out_dir, "edge_" + os.path.basename(source))
            write_if_changed(copies[source], edited)
    if not cells:
        raise SystemExit(f"sim_files: no flop clocked from {CLOCK_PORT} in {', '.join(sources)}")

    models = []
    for cell in sorted(cells):
        if cell.startswith("SDF"):
            models += [f"module {cell}_clock_edge (QN, D, SE, SI, CLK);", "  output reg QN;",
                       "  input D, SE, SI, CLK;", "  always @(posedge CLK) QN = ~(SE ? SI : D);", "endmodule"]
        else:
            models += [f"module {cell}_clock_edge (QN, D, CLK);", "  output reg QN;", "  input D, CLK;",
                       "  always @(posedge CLK) QN = ~D;", "endmodule"]
    path = os.path.join(out_dir, "clock_flops.v")
    write_if_changed(path, "\n".join(models) + "\n")
    return copies, path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="file list to write")
    parser.add_argument("--models", required=True, help="folder for the model copies")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", help="gate netlist in place of the RTL")
    parser.add_argument("--unreset", help="FILE:SIGNAL, drop that register's reset in a copy")
    parser.add_argument("--no-edge-models", action="store_true",
                        help="keep the flops clocked from the clk_core port as they are (two-state runs)")
    parser.add_argument("bench", nargs="+", help="testbench files")
    args = parser.parse_args()

    if args.netlist:
        if not os.path.isfile(args.netlist) or os.path.getsize(args.netlist) == 0:
            raise SystemExit(f"sim_files: netlist {args.netlist} is missing or empty")
        files = [args.netlist]
    else:
        files = list(json.load(open(args.design))["files"])
        if args.unreset:
            source, signal = args.unreset.split(":")
            if source not in files:
                raise SystemExit(f"sim_files: {source} is not a design file")
            files[files.index(source)] = unreset(source, signal, os.path.dirname(args.out))
    if not args.no_edge_models:
        copies, clock_models = clock_flops(files, os.path.dirname(args.out))
        files = [copies.get(path, path) for path in files] + [clock_models]
    files += cell_models(args.models)
    files += OWN_MODELS
    files += args.bench
    for path in files:
        if not os.path.isfile(path):
            raise SystemExit(f"sim_files: missing {path}")
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    write_if_changed(args.out, "\n".join(os.path.abspath(path) for path in files) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
