# ==============================================================================
# power_breakdown.py  workload power by cell class, unit, macro and clock origin
# ==============================================================================
"""Tables of the workload power from the instance list of power_stage.tcl.

With --signoff, each instance takes the power that sign-off's own instance
list gives it, so that the tables add up to sign-off's figure; the classes
still come from power_stage.tcl. With --activity, the macro table gives the
fraction of cycles with each enable high.
"""

import argparse
import collections
import csv
import re
import sys

CLASSES = ["clock_buffer", "clock_load", "clock_gate", "flop", "hold_buffer",
           "buffer", "logic", "macro", "spare", "fill"]


def fail(message):
    print(f"power_breakdown: FAIL, {message}")
    sys.exit(1)


def read_instances(path):
    rows = []
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
                row[key] = float(row[key])
            row["instance"] = row["instance"].replace("\\", "")
            rows.append(row)
    if not rows:
        fail(f"{path} holds no instances")
    return rows


def read_signoff(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"].replace("\\", "")] = tuple(
                float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w"))
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return activity


def unit_of(row):
    """Unit of an instance; clock network cells go with the gate above them."""
    name = row["instance"]
    if row["class"].startswith("clock") and row["clock_gate"] not in ("-", "clk", "reg_clk"):
        name = row["clock_gate"]
    elif row["class"].startswith("clock"):
        return "(clock trunk)"
    if "/" not in name:
        return "(top)"
    return name.split("/")[0]


def origin_of(row):
    """Which step of the flow made a clock network cell, from its name."""
    base = row["instance"].split("/")[-1] if not row["instance"].startswith("clk") else row["instance"]
    rules = [
        (r"^clkload", "dummy load (tree builder)"),
        (r"^clkbuf_leaf", "leaf buffer (tree builder)"),
        (r"^clkbuf_\d+_\d+__f", "branch level (tree builder)"),
        (r"^clkbuf_\d+_\d+_\d+_", "branch level (tree builder)"),
        (r"^clkbuf_(0|regs)", "root (tree builder)"),
        (r"^delaybuf", "delay chain (tree builder)"),
        (r"_split\d+$", "fanout split (clock_fanout.tcl)"),
        (r"^clock_balance_routed", "leaf balance, routed (route_repair.tcl)"),
        (r"^clock_balance", "leaf balance (clock_balance.tcl)"),
        (r"^clock_pin", "clock pin buffer (clock_pins.tcl)"),
    ]
    for pattern, origin in rules:
        if re.search(pattern, base):
            return origin
    return "other"


def table(title, header, lines):
    print(title)
    print()
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for line in lines:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)))
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="instance list written by power_stage.tcl")
    parser.add_argument("--signoff", help="sign-off's power/instances.tsv")
    parser.add_argument("--activity", help="sign-off's activity/activity.tcl")
    parser.add_argument("--clock", type=float, default=136e6, help="clk frequency in Hz")
    args = parser.parse_args()

    rows = read_instances(args.instances)
    if args.signoff:
        power = read_signoff(args.signoff)
        missing = [row["instance"] for row in rows if row["instance"] not in power]
        if missing:
            fail(f"{len(missing)} instances have no sign-off power, first {missing[0]}")
        for row in rows:
            row["internal_w"], row["switching_w"], row["leakage_w"], row["total_w"] = power[row["instance"]]
    total = sum(row["total_w"] for row in rows)

    # By class
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for row in rows:
        entry = by_class[row["class"]]
        entry[0] += 1
        for index, key in enumerate(("internal_w", "switching_w", "leakage_w", "total_w")):
            entry[index + 1] += row[key]
    unknown = set(by_class) - set(CLASSES)
    if unknown:
        fail(f"unknown classes {sorted(unknown)}")
    lines = []
    for name in sorted(by_class, key=lambda key: -by_class[key][4]):
        count, internal, switching, leakage, power = by_class[name]
        lines.append([name, count, f"{internal * 1e3:.2f}", f"{switching * 1e3:.2f}",
                      f"{leakage * 1e3:.3f}", f"{power * 1e3:.2f}", f"{100 * power / total:.1f}"])
    lines.append(["total", sum(entry[0] for entry in by_class.values()), "", "", "", f"{total * 1e3:.2f}", "100.0"])
    table("Power by cell class (mW)", ["class", "cells", "internal", "switching", "leakage", "total", "%"], lines)

    # By unit and class
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for row in rows:
        by_unit[unit_of(row)][row["class"]] += row["total_w"]
    shown = [name for name in CLASSES if name in by_class and name not in ("fill", "spare")]
    lines = []
    for unit in sorted(by_unit, key=lambda key: -sum(by_unit[key].values())):
        lines.append([unit] + [f"{by_unit[unit][name] * 1e3:.2f}" for name in shown]
                     + [f"{sum(by_unit[unit].values()) * 1e3:.2f}"])
    table("Power by unit and cell class (mW)", ["unit"] + shown + ["total"], lines)

    # Flip-flops, free or behind a clock gate
    flops = collections.defaultdict(lambda: [0, 0.0])
    for row in rows:
        if row["class"] == "flop":
            kind = "free" if row["clock_gate"] in ("clk", "reg_clk") else "gated"
            entry = flops[(unit_of(row), kind)]
            entry[0] += 1
            entry[1] += row["total_w"]
    lines = [[unit, kind, count, f"{power * 1e3:.2f}", f"{power / count * 1e6:.2f}"]
             for (unit, kind), (count, power) in sorted(flops.items(), key=lambda item: -item[1][1])]
    table("Flip-flops by unit and clocking", ["unit", "clock", "flip-flops", "mW", "uW each"], lines)

    # Clock network by origin and depth
    origins = collections.defaultdict(lambda: [0, 0.0, collections.Counter(), collections.Counter()])
    for row in rows:
        if row["class"] in ("clock_buffer", "clock_load"):
            entry = origins[origin_of(row)]
            entry[0] += 1
            entry[1] += row["total_w"]
            entry[2][row["cell"].replace("sg13g2_", "")] += 1
            entry[3][row["clock_depth"]] += 1
    lines = []
    for origin in sorted(origins, key=lambda key: -origins[key][1]):
        count, power, cells, depths = origins[origin]
        lines.append([origin, count, f"{power * 1e3:.2f}",
                      " ".join(f"{cell}:{n}" for cell, n in cells.most_common()),
                      " ".join(f"{depth}:{n}" for depth, n in sorted(depths.items(), key=lambda item: int(item[0])))])
    table("Clock network cells by origin", ["origin", "cells", "mW", "cells by kind", "cells by depth"], lines)

    # Macros
    if args.activity:
        activity = read_activity(args.activity)
        lines = []
        for row in sorted((row for row in rows if row["class"] == "macro"), key=lambda row: row["instance"]):
            key = row["instance"].replace("/", ".")
            duties = []
            for port in ("A", "B"):
                if f"{key}.{port}_MEN" not in activity:
                    continue
                duties.append(f"{port} " + " ".join(
                    f"{pin[0]}{activity[f'{key}.{port}_{pin}'][1]:.3f}" for pin in ("MEN", "REN", "WEN")))
            if not duties:
                fail(f"no enable activity for macro {row['instance']}")
            lines.append([row["instance"], row["cell"].replace("RM_IHPSG13_", "").replace("_c2_bm_bist", ""),
                          f"{row['total_w'] * 1e3:.3f}", f"{row['total_w'] / args.clock * 1e12:.1f}", "; ".join(duties)])
        table("Macros (fraction of time each enable is high)",
              ["macro", "cell", "mW", "pJ a cycle", "enables (M, R, W)"], lines)


if __name__ == "__main__":
    main()
