#!/usr/bin/env python3
"""Verilator harness that records the switching activity of a gate netlist in its bench."""

import argparse
import pathlib
import re
import sys

# Verilator traces a scope only if every instance statement above it is
# traced, so a bench left untraced hides its DUT. The harness therefore
# instantiates the netlist itself, and the bench finds a shim under the DUT's
# name, whose inputs feed the netlist by hierarchical reference and whose
# outputs read it back.

MAIN = r"""#include <cstdio>
#include <memory>
#include <string>
#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vactivity_harness.h"

static bool window_open = false;
extern "C" void activity_window_open() { window_open = true; }

static std::string plusarg(VerilatedContext* context, const std::string& name) {
  const std::string match = context->commandArgsPlusMatch(name.c_str());
  return match.empty() ? match : match.substr(name.size() + 1);
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto top = std::make_unique<Vactivity_harness>(context.get());
  const std::string before_file = plusarg(context.get(), "activity_before=");
  const std::string window_file = plusarg(context.get(), "activity_window=");
  if (before_file.empty() || window_file.empty()) {
    fprintf(stderr, "ACTIVITY FAIL +activity_before= and +activity_window= are required\n");
    return 2;
  }

  // The counts before the window go to a file of their own. The window's
  // file counts a toggle for every net that is high when it opens, and the
  // first file's toggle count tells which nets those are.
  auto before = std::make_unique<VerilatedSaifC>();
  top->trace(before.get(), 99);
  before->open(before_file.c_str());
  std::unique_ptr<VerilatedSaifC> window;
  while (!context->gotFinish()) {
    top->eval();
    if (window) {
      window->dump(context->time());
    } else {
      before->dump(context->time());
      if (window_open) {
        before->close();
        window = std::make_unique<VerilatedSaifC>();
        top->trace(window.get(), 99);
        window->open(window_file.c_str());
        window->dump(context->time());
        printf("ACTIVITY window opens at %llu ps\n", (unsigned long long)context->time());
      }
    }
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }
  if (!context->gotFinish()) {
    fprintf(stderr, "ACTIVITY FAIL the bench stopped without $finish\n");
    return 3;
  }
  top->final();
  if (!window) {
    fprintf(stderr, "ACTIVITY FAIL the resets were never released, no window\n");
    return 4;
  }
  printf("ACTIVITY window closes at %llu ps\n", (unsigned long long)context->time());
  window->close();
  return 0;
}
"""


def ports(text, module):
    match = re.search(r"^module\s+" + re.escape(module) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"activity_bench: no module {module} in the netlist")
    found = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", match.group(2), re.M)
    if not found:
        sys.exit(f"activity_bench: module {module} has no ports")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True, help="the level, as the bench instantiates it")
    parser.add_argument("--bench", required=True, help="the bench's top module")
    parser.add_argument("--dut", default="dut", help="the DUT's instance name in the bench")
    parser.add_argument("--out", required=True, help="folder for the harness files")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = pathlib.Path(args.netlist).read_text()
    declared = ports(text, args.module)
    netlist_module = f"{args.module}_netlist"

    # netlist under its own name
    renamed, count = re.subn(r"^module\s+" + re.escape(args.module) + r"\b", f"module {netlist_module}", text,
                             count=1, flags=re.M)
    if count != 1:
        sys.exit(f"activity_bench: cannot rename module {args.module}")
    (out / "netlist.v").write_text(renamed)

    # shim under the DUT's name
    bench_dut = f"activity_harness.bench.{args.dut}"
    lines = [f"module {args.module} (" + ", ".join(name for _, _, name in declared) + ");"]
    for direction, width, name in declared:
        lines.append("  " + " ".join(part for part in (direction, width, name) if part) + ";")
    for direction, _, name in declared:
        if direction == "output":
            lines.append(f"  assign {name} = activity_harness.dut.{name};")
    lines.append("endmodule")
    (out / "shim.sv").write_text("\n".join(lines) + "\n")

    # harness
    connections = ",\n".join(
        f"    .{name}({bench_dut}.{name})" if direction == "input" else f"    .{name}()"
        for direction, _, name in declared)
    (out / "harness.sv").write_text(
        "`timescale 1ns/1ps\n"
        "module activity_harness;\n"
        f"  {args.bench} bench ();\n"
        "  activity_window window ();\n"
        f"  {netlist_module} dut (\n{connections}\n  );\n"
        "endmodule\n")

    # window: from the first clk edge after both resets have been asserted
    # and released, to the bench's $finish
    # The configuration writes after the release stay in, as part of the
    # workload. The tile bench sets both resets high at time 0 before it
    # asserts them, so a reset counts as asserted only after time 0.
    (out / "window.sv").write_text(
        "`timescale 1ns/1ps\n"
        "module activity_window;\n"
        "  import \"DPI-C\" function void activity_window_open();\n"
        "  initial begin\n"
        "    #0.001;\n"
        f"    wait ({bench_dut}.rst_n === 1'b0 || {bench_dut}.ring_rst_n === 1'b0);\n"
        f"    wait ({bench_dut}.rst_n === 1'b1 && {bench_dut}.ring_rst_n === 1'b1);\n"
        f"    @(posedge {bench_dut}.clk);\n"
        "    activity_window_open();\n"
        "  end\n"
        "endmodule\n")

    (out / "main.cpp").write_text(MAIN)
    print(f"activity_bench: {netlist_module} with {len(declared)} ports, harness in {out}")


if __name__ == "__main__":
    main()
