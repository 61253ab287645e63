#!/usr/bin/env python3
import argparse
import re
import sys


# every edit must match exactly once, so that a change of the RTL stops the
# check instead of leaving the copy unmutated
def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutant copy: {what}: expected '{old}' once, found it {count} times")
    return text.replace(old, new)


def function_block(text, name):
    pattern = re.compile(r"^  function automatic [^\n]*\b" + name + r"\(.*?^  endfunction\n", re.S | re.M)
    blocks = pattern.findall(text)
    if len(blocks) != 1:
        sys.exit(f"mutant copy: expected one function {name}, found {len(blocks)}")
    return blocks[0]


# one bit of a ^ b inverted in the last compressor of the linear term, as the
# netlist mutant inverts it on pin B of that $xor
def farrow_sum_bit(text, bit):
    text = replace_once(text, "module farrow_slot (", "module farrow_slot_mutant (", "module name")

    compress = function_block(text, "compress")
    reduce = function_block(text, "reduce")
    if not reduce.rstrip().endswith("return g;\n  endfunction"):
        sys.exit("mutant copy: reduce no longer returns the compressor g")

    compress_mutant = replace_once(compress, " compress(", " compress_mutant(", "compress name")
    compress_mutant = replace_once(compress_mutant, "sum = a ^ b ^ c;",
                                   f"sum = (a ^ b ^ (WIDTH'(1) << {bit})) ^ c;", "compress sum")
    reduce_mutant = replace_once(reduce, " reduce(", " reduce_mutant(", "reduce name")
    reduce_mutant = replace_once(reduce_mutant, "    g = compress(", "    g = compress_mutant(", "last compressor")

    text = replace_once(text, reduce, reduce + "\n" + compress_mutant + "\n" + reduce_mutant, "reduce")
    return replace_once(text, "assign linear_tree = reduce(linear_rows);",
                        "assign linear_tree = reduce_mutant(linear_rows);", "linear tree")


ENABLE = "assign integrator_enable = !rst_n || !lane_active || (error_valid && !freeze);"
INTEGRATOR_RESET = "    if (!rst_n) begin\n      freq <= 20'sd0;"

LOOP_FILTER = {
    "reset_enable": (ENABLE, "assign integrator_enable = 1'b0 || !lane_active || (error_valid && !freeze);"),
    "active_enable": (ENABLE, "assign integrator_enable = !rst_n || 1'b0 || (error_valid && !freeze);"),
    "freq_max": (INTEGRATOR_RESET, "    if (1'b1) begin\n      freq <= FREQ_MAX;"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutation", choices=["farrow_sum_bit"] + sorted(LOOP_FILTER))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--bit", type=int, default=2)
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    if args.mutation == "farrow_sum_bit":
        text = farrow_sum_bit(text, args.bit)
    else:
        old, new = LOOP_FILTER[args.mutation]
        text = replace_once(text, old, new, args.mutation)
    with open(args.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
