#!/usr/bin/env python3
"""Sum a stage power table by unit and by kind of cell, in mW.

Usage: stage_power.py INSTANCES.tsv [MACRO_MW]
MACRO_MW is the specification's fixed allowance for the SRAMs, added to the total.
"""
import collections
import sys


def kind(name, cell):
    if cell.startswith(("SDF", "DFF", "DLL", "DHL")):
        return "registers"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith("fakeram"):
        return "SRAM"
    if name.startswith(("clkbuf_", "delaybuf_", "clock_pad", "clk_root", "hclk_root")) or name.endswith("_clock_buffer"):
        return "clock tree"
    return "logic"


def main():
    path = sys.argv[1]
    allowance = float(sys.argv[2]) if len(sys.argv) > 2 else 0.0
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    rows = 0
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}: unreadable line {line!r}")
            name, cell = fields[:2]
            total = float(fields[5])
            category = kind(name, cell)
            unit = name.split(".")[0] if "." in name and category != "clock tree" else "top"
            table[unit][category] += total * 1e3
            table[unit]["leakage"] += float(fields[4]) * 1e3
            rows += 1
    if rows == 0:
        sys.exit(f"{path}: no instances")
    kinds = ["registers", "clock gates", "clock tree", "logic", "SRAM", "leakage"]  # leakage is also in the others
    print(f"{'unit':12s}" + "".join(f"{k:>13s}" for k in kinds) + f"{'total':>10s}")
    grand = 0.0
    for unit in sorted(table, key=lambda u: -sum(v for k, v in table[u].items() if k != "leakage")):
        total = sum(v for k, v in table[unit].items() if k != "leakage")
        grand += total
        print(f"{unit:12s}" + "".join(f"{table[unit][k]:13.3f}" for k in kinds) + f"{total:10.3f}")
    print(f"cells {grand:.3f} mW, with the SRAM allowance of {allowance:.1f} mW: {grand + allowance:.3f} mW")


if __name__ == "__main__":
    main()
