"""Where the power goes: tables by unit, clock gating and holding registers, from scripts/power_table.tcl's outputs.

Usage: python3 scripts/power_table.py POWER_FOLDER SIGNOFF_DIR LIMITS_TOML OUTPUT_RST OUTPUT_CSV
"""
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TOLERANCE = 0.005

UNITS = [
    ("u_cfr0", ["u_cfr0"]),
    ("u_cfr1", ["u_cfr1"]),
    ("u_pulse", ["u_pulse"]),
    ("u_dpd", ["u_dpd"]),
    ("u_capture", ["u_capture"]),
    ("u_adapt", ["u_adapt"]),
    ("stream ports", ["u_input", "u_output"]),
    ("control", ["u_ctrl", "u_bus", "u_rst_sync"]),
    ("AHB", ["u_ahb", "u_bridge"]),
]
SRAMS = "SRAM macros"
TOP = "top level"
ROWS = [name for name, _ in UNITS] + [SRAMS, TOP]
GROUP_OF = {instance: name for name, instances in UNITS for instance in instances}

CLOCK_TREE = re.compile(r"^(clkbuf_|clock_pad|delaybuf_\d+_h?clk$)|(_root_buffer|_clock_buffer)$")
REGISTER = re.compile(r"^(SDFH|DFFH|DLL)")
GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
COLUMNS = ["register clock pins", "register data", "combinational logic", "clock tree", "SRAM macros",
           "leakage", "total"]


class TableError(Exception):
    pass


def read_tsv(path, header):
    if not path.is_file():
        raise TableError(f"missing {path}")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0][:len(header)] != header:
        raise TableError(f"{path} does not start with {' '.join(header)}")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(rows[0]):
            raise TableError(f"{path} line {number} has {len(row)} fields, not {len(rows[0])}")
    return rows[1:]


def read_power(path):
    power = {}
    for instance, cell, internal, switching, leakage, *_ in read_tsv(
            path, ["instance", "cell", "internal_w", "switching_w", "leakage_w"]):
        try:
            power[instance] = (cell, float(internal), float(switching), float(leakage))
        except ValueError:
            raise TableError(f"{path}: unreadable power of {instance}")
    return power


def row_of(instance, cell):
    if MACRO.match(cell):
        return SRAMS
    if "." not in instance:
        return TOP
    first = instance.split(".")[0]
    if first not in GROUP_OF:
        raise TableError(f"{instance} is in no known unit")
    return GROUP_OF[first]


def register_group(instance):
    name = re.sub(r"_reg$", "", instance)
    name = re.sub(r"(\[\d+\])+", "[*]", name)
    return name


def mw(value):
    return f"{value * 1e3:.3f}"


def percent(value):
    return "-" if value is None else f"{100 * value:.1f} %"


def rst_table(header, rows):
    cells = [header] + rows
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def reconcile(checks, counts_agree=True):
    failed = [] if counts_agree else ["instance count"]
    for text, value, expected in checks:
        error = abs(value - expected) / expected
        print(f"{'PASS' if error <= TOLERANCE else 'FAIL'}  {text}: {mw(value)} mW against {mw(expected)} mW "
              f"({100 * error:.3f} %)")
        if error > TOLERANCE:
            failed.append(text)
    if failed:
        raise TableError("the table does not reconcile: " + ", ".join(failed))


def main(folder, signoff, limits_path, rst_path, csv_path):
    folder = Path(folder)
    signoff = Path(signoff)
    full = read_power(folder / "instances.tsv")
    quiet = read_power(folder / "registers_quiet.tsv")
    sinks = read_tsv(folder / "clock_sinks.tsv", ["instance", "cell", "clock_rate", "output_rate", "enable_duty",
                                                  "write_duty", "root", "gate", "path"])
    roots = {root: float(rate) for root, rate in read_tsv(folder / "clock_roots.tsv", ["root", "rate"])}
    reference = read_power(signoff / "power" / "instances.tsv")
    report = json.loads((signoff / "report.json").read_text())
    with open(limits_path, "rb") as handle:
        allowance_of = tomllib.load(handle)["power"]["macro_mw"]

    # reconciliation with the sign-off
    own_sum = sum(internal + switching + leakage for _, internal, switching, leakage in full.values())
    reference_sum = sum(internal + switching + leakage for _, internal, switching, leakage in reference.values())
    allowance = sum(allowance_of.get(cell, 0.0) * 1e-3 for cell, *_ in full.values() if MACRO.match(cell))
    if allowance == 0.0:
        raise TableError("no SRAM macro has an allowance in the specification")
    signoff_mw = report["figures"]["power_mw"]
    if len(full) != len(reference):
        print(f"FAIL  instance count: {len(full)} against {len(reference)} in the sign-off")
    reconcile([
        ("this run's instances against the sign-off instances", own_sum, reference_sum),
        ("this run's instances and allowance against the sign-off figure", own_sum + allowance, signoff_mw * 1e-3),
    ], len(full) == len(reference))

    # consistency of the two passes
    registers = {name for name, (cell, *_) in full.items() if REGISTER.match(cell)}
    if set(quiet) != registers:
        raise TableError(f"{len(quiet)} registers without data activity, {len(registers)} in the full pass")
    for name in registers:
        _, internal, switching, leakage = full[name]
        _, quiet_internal, quiet_switching, quiet_leakage = quiet[name]
        if quiet_switching != 0.0 or abs(quiet_leakage - leakage) > 1e-6 * max(leakage, 1e-12) \
                or quiet_internal > internal * (1 + 1e-6) + 1e-15:
            raise TableError(f"{name}: the pass without data activity does not fit the full pass")

    # clock paths: sinks below each clock-tree cell
    sink_rows = defaultdict(lambda: defaultdict(int))
    on_path = set()
    sink_info = {}
    for instance, cell, clock_rate, output_rate, enable_duty, write_duty, root, gate, path in sinks:
        if instance not in full:
            raise TableError(f"clock sink {instance} is not in the instance table")
        if root not in roots:
            raise TableError(f"{instance} has clock root {root}, which is no port with activity")
        row = row_of(instance, cell)
        sink_info[instance] = (cell, float(clock_rate), float(output_rate), enable_duty, write_duty, root, gate, row)
        for driver in filter(None, path.split(",")):
            if driver not in full:
                raise TableError(f"clock cell {driver} is not in the instance table")
            if not GATE.match(full[driver][0]):
                sink_rows[driver][row] += 1
                on_path.add(driver)

    # power by row and column
    table = {row: dict.fromkeys(COLUMNS, 0.0) for row in ROWS}
    shared_tree = dict(dynamic=0.0, leakage=0.0, cells=0, unreached=0.0)
    named_off_path = []
    for instance, (cell, internal, switching, leakage) in full.items():
        dynamic = internal + switching
        if CLOCK_TREE.search(instance) or instance in on_path:
            if not CLOCK_TREE.search(instance):
                named_off_path.append(instance)
            shared_tree["dynamic"] += dynamic
            shared_tree["leakage"] += leakage
            shared_tree["cells"] += 1
            below = sink_rows.get(instance)
            if not below:
                shared_tree["unreached"] += dynamic + leakage
                below = {TOP: 1}
            count = sum(below.values())
            for row, sinks_below in below.items():
                table[row]["clock tree"] += dynamic * sinks_below / count
                table[row]["leakage"] += leakage * sinks_below / count
            continue
        row = row_of(instance, cell)
        table[row]["leakage"] += leakage
        if REGISTER.match(cell):
            clock_pins = quiet[instance][1]
            table[row]["register clock pins"] += clock_pins
            table[row]["register data"] += internal - clock_pins + switching
        elif GATE.match(cell):
            table[row]["clock tree"] += dynamic
        elif MACRO.match(cell):
            table[row]["SRAM macros"] += dynamic
        else:
            table[row]["combinational logic"] += dynamic
    for row in ROWS:
        table[row]["total"] = sum(table[row][column] for column in COLUMNS[:-1])
    totals = {column: sum(table[row][column] for row in ROWS) for column in COLUMNS}

    reconcile([("table total against this run's instances", totals["total"], own_sum)])

    # clock gating by unit
    gating = defaultdict(lambda: dict(flops=0, gated=0, duty=0.0, edges=0.0, loads=0.0))
    groups = defaultdict(lambda: dict(flops=0, duty=0.0, edges=0.0, loads=0.0, holding=0.0))
    srams = []
    for instance, (cell, clock_rate, output_rate, enable_duty, write_duty, root, gate, row) in sink_info.items():
        duty = clock_rate / roots[root]
        edges = clock_rate / 2
        if MACRO.match(cell):
            srams.append((instance, cell, duty, float(enable_duty), float(write_duty)))
            continue
        entry = gating[row]
        entry["flops"] += 1
        entry["gated"] += gate != "-"
        entry["duty"] += duty
        entry["edges"] += edges
        entry["loads"] += output_rate
        load_share = min(output_rate / edges, 1.0) if edges > 0 else 0.0
        group = groups[register_group(instance)]
        group["flops"] += 1
        group["duty"] += duty
        group["edges"] += edges
        group["loads"] += output_rate
        group["holding"] += quiet[instance][1] * (1 - load_share)
    holding_total = sum(group["holding"] for group in groups.values())

    # tables
    header = ["Row", "Register clock pins", "Register data", "Combinational", "Clock tree", "SRAM (Liberty)",
              "Leakage", "Total"]
    power_rows = [[row] + [mw(table[row][column]) for column in COLUMNS] for row in ROWS]
    power_rows.append(["total"] + [mw(totals[column]) for column in COLUMNS])
    power_rows.append(["clock-tree cells alone", "", "", "", mw(shared_tree["dynamic"]), "",
                       mw(shared_tree["leakage"]), mw(shared_tree["dynamic"] + shared_tree["leakage"])])
    gating_header = ["Unit", "Flops", "Behind a gate", "Mean clock duty", "Edges that load"]
    gating_rows = []
    for row in ROWS:
        entry = gating.get(row)
        if not entry:
            continue
        gating_rows.append([row, entry["flops"], percent(entry["gated"] / entry["flops"]),
                            percent(entry["duty"] / entry["flops"]),
                            percent(entry["loads"] / entry["edges"] if entry["edges"] else None)])
    every = [sum(gating[row][key] for row in gating) for key in ("flops", "gated", "duty", "edges", "loads")]
    gating_rows.append(["all", every[0], percent(every[1] / every[0]), percent(every[2] / every[0]),
                        percent(every[4] / every[3])])
    sram_header = ["SRAM", "Cell", "Clock duty", "Chip enable duty", "Write enable duty"]
    sram_rows = [[f"``{instance}``", cell, percent(duty), percent(enable), percent(write)]
                 for instance, cell, duty, enable, write in sorted(srams)]
    top_groups = sorted(groups.items(), key=lambda item: -item[1]["holding"])[:10]
    group_header = ["Register group", "Flops", "Clock duty", "Edges that load", "Holding (uW)"]
    group_rows = [[f"``{name}``", group["flops"], percent(group["duty"] / group["flops"]),
                   percent(group["loads"] / group["edges"] if group["edges"] else None),
                   f"{group['holding'] * 1e6:.1f}"] for name, group in top_groups]

    lines = [
        ".. Generated by scripts/power_table.py (make power-table), do not edit by hand.",
        "",
        "Power in mW at TT with the workload activity.",
        "",
        rst_table(header, power_rows),
        "",
        f"SRAM allowance of the specification: {mw(allowance)} mW; table total with it "
        f"{mw(totals['total'] + allowance)} mW against the sign-off figure {signoff_mw:.3f} mW.",
        f"Shared clock-tree cells: {shared_tree['cells']}, of which {len(named_off_path)} found only on a "
        f"clock path; power of cells with no register or SRAM below: {mw(shared_tree['unreached'])} mW.",
        "",
        rst_table(gating_header, gating_rows),
        "",
        rst_table(sram_header, sram_rows),
        "",
        rst_table(group_header, group_rows),
        "",
        f"Clock-pin power while holding, every register: {mw(holding_total)} mW.",
        "",
    ]
    Path(rst_path).write_text("\n".join(lines))
    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["table", "row"] + COLUMNS)
        for row in ROWS:
            writer.writerow(["power_w", row] + [f"{table[row][column]:.6e}" for column in COLUMNS])
        writer.writerow(["power_w", "total"] + [f"{totals[column]:.6e}" for column in COLUMNS])
        writer.writerow(["power_w", "clock-tree cells alone", "", "", "",
                         f"{shared_tree['dynamic']:.6e}", "", f"{shared_tree['leakage']:.6e}",
                         f"{shared_tree['dynamic'] + shared_tree['leakage']:.6e}"])
        writer.writerow(["gating", "unit", "flops", "gated", "mean_clock_duty", "load_share"])
        for row in ROWS:
            entry = gating.get(row)
            if entry:
                writer.writerow(["gating", row, entry["flops"], entry["gated"], f"{entry['duty'] / entry['flops']:.6f}",
                                 f"{entry['loads'] / entry['edges']:.6f}" if entry["edges"] else ""])
        writer.writerow(["sram", "instance", "cell", "clock_duty", "enable_duty", "write_duty"])
        for instance, cell, duty, enable, write in sorted(srams):
            writer.writerow(["sram", instance, cell, f"{duty:.6f}", f"{enable:.6f}", f"{write:.6f}"])
        writer.writerow(["holding", "group", "flops", "clock_duty", "load_share", "holding_w"])
        for name, group in sorted(groups.items(), key=lambda item: -item[1]["holding"]):
            writer.writerow(["holding", name, group["flops"], f"{group['duty'] / group['flops']:.6f}",
                             f"{group['loads'] / group['edges']:.6f}" if group["edges"] else "",
                             f"{group['holding']:.6e}"])
    print(f"wrote {rst_path} and {csv_path}")


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    try:
        main(*sys.argv[1:])
    except (TableError, OSError, KeyError) as error:
        print(f"ERROR {error}")
        sys.exit(1)
