#!/usr/bin/env python3
"""Cell models for the scan shift simulation."""

import argparse
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")
COMBINATIONAL_FILES = ("AO", "INVBUF", "OA", "SIMPLE")

# Flop outputs are nonblocking assignments without a delay. Every flop then
# samples before any output changes, however many buffers and clock gates
# its clock passes. A delay would make each flop a coroutine in Verilator,
# which takes the top's build from minutes to well over 20 minutes.

SEQUENTIAL = {
    "DFFHQN": ("(QN, D, CLK)", "input D, CLK;\n  output reg QN;",
               "always @(posedge CLK)\n    QN <= (CLK === 1'b1 ? ~D : 1'bx);"),
    "DFFHQ": ("(Q, D, CLK)", "input D, CLK;\n  output reg Q;",
              "always @(posedge CLK)\n    Q <= (CLK === 1'b1 ? D : 1'bx);"),
    "DFFLQN": ("(QN, D, CLK)", "input D, CLK;\n  output reg QN;",
               "always @(negedge CLK)\n    QN <= (CLK === 1'b0 ? ~D : 1'bx);"),
    "DFFLQ": ("(Q, D, CLK)", "input D, CLK;\n  output reg Q;",
              "always @(negedge CLK)\n    Q <= (CLK === 1'b0 ? D : 1'bx);"),
    "SDFH": ("(QN, D, SE, SI, CLK)", "input D, SE, SI, CLK;\n  output reg QN;",
             "always @(posedge CLK)\n    QN <= (CLK === 1'b1 ? ~(SE ? SI : D) : 1'bx);"),
    "SDFL": ("(QN, D, SE, SI, CLK)", "input D, SE, SI, CLK;\n  output reg QN;",
             "always @(negedge CLK)\n    QN <= (CLK === 1'b0 ? ~(SE ? SI : D) : 1'bx);"),
    # set wins over reset, as in the kit's table
    "DFFASRHQN": ("(QN, D, RESETN, SETN, CLK)", "input D, RESETN, SETN, CLK;\n  output reg QN;",
                  "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                  "    if (SETN === 1'b0)\n      QN <= 1'b0;\n"
                  "    else if (RESETN === 1'b0)\n      QN <= 1'b1;\n"
                  "    else if (SETN !== 1'b1 || RESETN !== 1'b1)\n      QN <= 1'bx;\n"
                  "    else\n      QN <= (CLK === 1'b1 ? ~D : 1'bx);"),
    "DHL": ("(Q, D, CLK)", "input D, CLK;\n  output reg Q;",
            "always @(CLK or D)\n    if (CLK === 1'b1)\n      Q <= D;\n"
            "    else if (CLK !== 1'b0 && Q !== D)\n      Q <= 1'bx;"),
    "DLL": ("(Q, D, CLK)", "input D, CLK;\n  output reg Q;",
            "always @(CLK or D)\n    if (CLK === 1'b0)\n      Q <= D;\n"
            "    else if (CLK !== 1'b1 && Q !== D)\n      Q <= 1'bx;"),
    # the enable latch is open while the clock is low, with no delay, so that
    # the gated clock follows its clock within the same time step
    "ICG": ("(GCLK, ENA, SE, CLK)", "input ENA, SE, CLK;\n  output GCLK;\n  reg enable;",
            "always @(CLK or ENA or SE)\n    if (CLK === 1'b0)\n      enable = ENA | SE;\n"
            "    else if (CLK !== 1'b1 && enable !== (ENA | SE))\n      enable = 1'bx;\n\n"
            "  assign GCLK = CLK & enable;"),
}


def kit_modules(text):
    return re.findall(r"^module\s+(\w+)", text, re.M)


def sequential_class(name):
    match = re.match(r"^(DFFASRHQN|DFFHQN|DFFHQ|DFFLQN|DFFLQ|SDFH|SDFL|DHL|DLL|ICG)x", name)
    return match.group(1) if match else None


def instantiated_cells(netlist):
    text = pathlib.Path(netlist).read_text()
    defined = set(re.findall(r"^module\s+(\S+)", text, re.M))
    used = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|\w+)\s*\(", text, re.M))
    return used - defined - {"module", "input", "output", "wire", "assign", "inout"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the kit's stdcell Verilog folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--extra", action="append", default=[], help="another model file, e.g. the SRAM")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    pieces = ["`timescale 1ns/1ps\n"]
    available = set()

    # combinational cells from the kit
    # The kit ships RVT models only, which are copied under the LVT and SLVT
    # names, as the flavours differ in timing alone.
    for group in COMBINATIONAL_FILES:
        files = sorted(kit.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(files) != 1:
            sys.exit(f"scan_shift_cells: expected one {group} file in {kit}, found {len(files)}")
        text = files[0].read_text()
        for flavour in FLAVOURS:
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            pieces.append(renamed)
            available.update(kit_modules(renamed))

    # physical cells
    empty = (kit / "empty.v").read_text()
    for flavour in FLAVOURS:
        renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", empty)
        pieces.append(renamed)
        available.update(kit_modules(renamed))

    # sequential cells under every name the kit gives them
    # The kit's own models are built on UDP tables. Verilator compiles them
    # without an error but shifts wrong bits through the tile's chains, so
    # they are replaced here by plain behavioural models of the same function.
    sequential = sorted(kit.glob("asap7sc7p5t_SEQ_RVT_TT_*.v"))
    if len(sequential) != 1:
        sys.exit(f"scan_shift_cells: expected one SEQ file in {kit}, found {len(sequential)}")
    pieces.append("\n`timescale 1ns/1ps\n")
    for name in kit_modules(sequential[0].read_text()):
        kind = sequential_class(name)
        if kind is None:
            continue
        ports, declarations, body = SEQUENTIAL[kind]
        for flavour in FLAVOURS:
            cell = re.sub(r"_ASAP7_75t_R$", f"_ASAP7_75t_{flavour}", name)
            pieces.append(f"\nmodule {cell} {ports};\n  {declarations}\n\n  {body}\nendmodule\n")
            available.add(cell)

    for extra in args.extra:
        text = pathlib.Path(extra).read_text()
        available.update(kit_modules(text))

    # every cell of the netlists needs a model
    missing = set()
    for netlist in args.netlists:
        missing |= instantiated_cells(netlist)
    missing -= available
    for netlist in args.netlists:
        missing -= set(re.findall(r"^module\s+(\S+)", pathlib.Path(netlist).read_text(), re.M))
    if missing:
        sys.exit("scan_shift_cells: no model for " + " ".join(sorted(missing)))

    pathlib.Path(args.out).write_text("".join(pieces))
    print(f"scan_shift_cells: {len(available)} models written to {args.out}")


if __name__ == "__main__":
    main()
