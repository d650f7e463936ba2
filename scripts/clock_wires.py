#!/usr/bin/env python3
# ==============================================================================
# clock_wires.py  estimated against extracted clk wires, by net kind
# ==============================================================================
"""Usage: clock_wires.py ESTIMATE.csv EXTRACTED.csv SPEF [CORNER]

Reads two tables of scripts/clock_wires.tcl from the same database (one on
the tree stage's wire estimate, one on a SPEF file) and the SPEF itself, and
prints the clock wires' capacitance and resistance per micron of routed wire,
the wire delay ratio and the sink arrivals, by net kind.
"""

import re
import statistics
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def fail(message):
    print(f"clock_wires: FAIL {message}")
    sys.exit(1)


def read_table(path):
    nets, sinks = {}, {}
    section = nets
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        if header[0] != "net":
            fail(f"{path}: no header")
        for line in handle:
            line = line.rstrip("\n")
            if line == "#sinks":
                section = sinks
                continue
            fields = line.split(",")
            if section is sinks:
                if len(fields) != 2 or fields[1] == "":
                    fail(f"{path}: unparsed sink line '{line}'")
                sinks[fields[0]] = float(fields[1])
                continue
            if len(fields) != len(header):
                fail(f"{path}: unparsed line '{line}'")
            nets[fields[0]] = dict(zip(header, fields))
    if not nets or not sinks:
        fail(f"{path}: no nets or no sinks")
    return nets, sinks


def read_spef(path, names):
    """Total capacitance (pF) and summed resistance (ohm) of the named nets."""
    name_map, result = {}, {}
    c_unit = r_unit = None
    current = None
    in_res = False
    wanted = {name.replace("\\", ""): name for name in names}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                name = name_map.get(key, key).replace("\\", "")
                current = wanted.get(name)
                if current:
                    result[current] = [float(cap) * c_unit, 0.0]
                in_res = False
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END"):
                current = None
                in_res = False
            elif line.startswith("*") and not name_map.get("__done"):
                match = re.match(r"^(\*\d+)\s+(\S+)$", line.strip())
                if match:
                    name_map[match.group(1)] = match.group(2)
                elif line.startswith("*PORTS") or line.startswith("*POWER_NETS") or line.startswith("*D_NET"):
                    name_map["__done"] = True
            elif in_res and current:
                fields = line.split()
                if len(fields) >= 4:
                    result[current][1] += float(fields[3]) * r_unit
    if c_unit is None or r_unit is None:
        fail(f"{path}: no units")
    return result


def kind_of(kind):
    parts = kind.split("+")
    for name in ("root", "chain", "macro", "gate", "leaf"):
        if name in parts:
            return name
    return "branch"


def spread(values):
    values = sorted(values)
    if not values:
        return "-"
    quart = lambda q: values[min(len(values) - 1, int(q * len(values)))]
    return (f"{statistics.mean(values):6.3f} (p10 {quart(0.1):6.3f}, median {quart(0.5):6.3f}, "
            f"p90 {quart(0.9):6.3f})")


def main():
    if len(sys.argv) < 4:
        fail(__doc__.strip().splitlines()[0])
    estimate, est_sinks = read_table(sys.argv[1])
    extracted, ext_sinks = read_table(sys.argv[2])
    spef = read_spef(sys.argv[3], extracted.keys())
    corner = sys.argv[4] if len(sys.argv) > 4 else ""

    missing = [name for name in extracted if name not in spef and float(extracted[name]["wire_pf"]) > 0]
    if missing:
        fail(f"{len(missing)} clock nets not in the SPEF, first {missing[0]}")

    groups = {}
    for name, row in extracted.items():
        if name not in estimate:
            fail(f"{name} missing from the estimate table")
        est = estimate[name]
        routed = sum(float(row[layer]) for layer in LAYERS)
        if routed < 1.0:
            continue
        group = groups.setdefault(kind_of(row["kind"]), {
            "nets": 0, "routed": 0.0, "layers": dict.fromkeys(LAYERS, 0.0),
            "c_est": [], "c_ext": [], "r_ext": [], "len_ratio": [], "delay_est": [], "delay_ext": [],
            "cell_est": [], "cell_ext": [], "slew_est": [], "slew_ext": []})
        group["nets"] += 1
        group["routed"] += routed
        for layer in LAYERS:
            group["layers"][layer] += float(row[layer])
        cap, res = spef.get(name, (0.0, 0.0))
        group["c_est"].append(float(est["wire_pf"]) * 1e3 / routed)
        group["c_ext"].append(float(row["wire_pf"]) * 1e3 / routed)
        group["r_ext"].append(res / routed)
        hpwl = float(row["hpwl_um"])
        if hpwl > 0:
            group["len_ratio"].append(routed / hpwl)
        if row["driver_ns"] and row["load_max_ns"] and est["driver_ns"] and est["load_max_ns"]:
            group["delay_est"].append(float(est["load_max_ns"]) - float(est["driver_ns"]))
            group["delay_ext"].append(float(row["load_max_ns"]) - float(row["driver_ns"]))
        if row["input_ns"] and est["input_ns"]:
            group["cell_est"].append(float(est["driver_ns"]) - float(est["input_ns"]))
            group["cell_ext"].append(float(row["driver_ns"]) - float(row["input_ns"]))
        if row["load_slew_ns"] and est["load_slew_ns"]:
            group["slew_est"].append(float(est["load_slew_ns"]))
            group["slew_ext"].append(float(row["load_slew_ns"]))

    print(f"clock_wires: {len(extracted)} clk nets, corner {corner}")
    print()
    print(f"{'kind':7} {'nets':>5} {'routed um':>10}  layers (share of routed length)")
    for kind, group in sorted(groups.items()):
        shares = ", ".join(f"{layer} {100 * length / group['routed']:.0f}%"
                           for layer, length in group["layers"].items() if length > 0.005 * group["routed"])
        print(f"{kind:7} {group['nets']:5d} {group['routed']:10.0f}  {shares}")
    print()
    for label, key in [("wire fF/um, estimate", "c_est"), ("wire fF/um, extracted", "c_ext"),
                       ("wire ohm/um, extracted", "r_ext"), ("routed/HPWL", "len_ratio"),
                       ("wire delay ns, estimate", "delay_est"), ("wire delay ns, extracted", "delay_ext"),
                       ("driver cell delay ns, estimate", "cell_est"), ("driver cell delay ns, extracted", "cell_ext"),
                       ("load slew ns, estimate", "slew_est"), ("load slew ns, extracted", "slew_ext")]:
        print(label)
        for kind, group in sorted(groups.items()):
            print(f"  {kind:7} {spread(group[key])}")
    print()

    # Sink arrivals
    shifts = sorted((ext_sinks[pin] - est_sinks[pin], pin) for pin in ext_sinks if pin in est_sinks)
    if len(shifts) != len(ext_sinks):
        fail("the two tables have different sinks")
    values = [shift for shift, _ in shifts]
    print(f"sink arrival, extracted less estimate (ns): {spread(values)}")
    print(f"  earliest shift {shifts[0][0]:.3f} at {shifts[0][1]}, latest {shifts[-1][0]:.3f} at {shifts[-1][1]}")
    for label, table in [("estimate", est_sinks), ("extracted", ext_sinks)]:
        times = sorted(table.values())
        print(f"sink arrival, {label}: min {times[0]:.3f}, mean {statistics.mean(times):.3f}, "
              f"max {times[-1]:.3f}, spread {times[-1] - times[0]:.3f} ns")


if __name__ == "__main__":
    main()
