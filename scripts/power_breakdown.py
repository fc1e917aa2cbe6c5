#!/usr/bin/env python3
"""Power breakdown of a sign-off run by class and unit.

Reads the sign-off power check's per-instance table (power/instances.tsv),
its activity file (activity/activity.tcl), the instance classes written by
scripts/power_classes.tcl from the same database, and the macro views'
clock-pin energy, and prints reStructuredText tables in mW:

- macros: the views' clock pin (energy per edge times the pin's edge rate),
  their data pins and outputs, leakage, and the fixed estimate per macro that
  the sign-off limits add to every macro instance;
- clock network: tree buffers, clock gates (macro gates apart), muxes;
- registers by unit, the spare flip-flops, combinational logic by unit, hold
  buffers, other repair buffers;
- leakage by threshold flavour.

Unnamed cells take the unit of the logic around them: a cell without a
hierarchical name takes the most common unit among its loads and drivers,
repeated until nothing changes. Any instance of the table that the classes
file does not know, or a total that differs from the table's sum, stops it.
"""
import argparse
import collections
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def own_unit(name):
    """Unit of a hierarchical name, or None for an unnamed or top-level cell."""
    match = re.match(r"lane\[\d+\]\.(u_\w+)\.", name)
    if match:
        return f"lane {match.group(1)}"
    if re.match(r"lane\[\d+\]\.", name):
        return "lane u_lane"
    match = re.match(r"(u_\w+)\.", name)
    if match:
        return match.group(1)
    return None


def read_classes(path):
    classes = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path}: unparsed line {line[:80]!r}")
            name, master, kind, loads, drivers = fields
            classes[plain(name)] = {
                "master": master,
                "kind": kind,
                "links": [plain(x) for x in (loads.split() + drivers.split())],
            }
    return classes


def read_power(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}: unparsed line {line[:80]!r}")
            rows[plain(fields[0])] = [float(x) * 1e3 for x in fields[2:6]]
    return rows


def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                rates[plain(match.group(1))] = float(match.group(2))
    if not rates:
        fail(f"{path}: no activity read")
    return rates


def label_units(classes):
    units = {}
    for name, info in classes.items():
        if info["kind"] == "physical":
            continue
        if name.startswith("spare_"):
            units[name] = "spares"
        elif re.match(r"hold\d+$", name):
            units[name] = "hold"
        else:
            unit = own_unit(name)
            if unit:
                units[name] = unit
    for _ in range(200):
        changed = 0
        for name, info in classes.items():
            if name in units or info["kind"] == "physical":
                continue
            votes = collections.Counter(
                units[x] for x in info["links"] if x in units and units[x] not in ("spares", "hold"))
            if votes:
                units[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--classes", required=True)
    parser.add_argument("--total-mw", type=float, required=True, help="the power check's power_mw")
    parser.add_argument("--clock-pin-pj", type=float, required=True,
                        help="macro view clock pin energy per edge, pJ")
    parser.add_argument("--fixed", action="append", default=[],
                        help="MASTER=MW fixed estimate per macro instance")
    parser.add_argument("--title", required=True)
    parser.add_argument("--summary-json", help="also write the class totals (mW) to this file")
    args = parser.parse_args()

    fixed = {}
    for entry in args.fixed:
        master, value = entry.split("=")
        fixed[master] = float(value)
    classes = read_classes(args.classes)
    power = read_power(args.instances)
    rates = read_activity(args.activity)
    unknown = [n for n in power if n not in classes]
    if unknown:
        fail(f"{len(unknown)} instances of the power table not in the classes file, e.g. {unknown[:3]}")
    units = label_units(classes)

    table = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    leakage = collections.defaultdict(float)
    macro_rows = []
    fixed_total = 0.0
    groups = collections.defaultdict(lambda: [0, 0.0])

    def add(key, values, cells=1):
        row = table[key]
        for i in range(4):
            row[i] += values[i]
        row[4] += cells

    for name, values in power.items():
        info = classes[name]
        master = info["master"]
        kind = info["kind"]
        if kind == "macro":
            edge_rate = rates.get(f"{name}.clk")
            if edge_rate is None:
                fail(f"no activity for {name}/clk")
            clock_pin = args.clock_pin_pj * 1e-12 * edge_rate * 1e3
            ce_rate = rates.get(f"{name}.ce_in", 0.0)
            if master not in fixed:
                fail(f"no fixed estimate given for {master}")
            fixed_total += fixed[master]
            macro_rows.append((name, master, edge_rate, clock_pin, values[0] - clock_pin,
                               values[1], values[2], fixed[master]))
            add(("macros", "view: clock pin"), [clock_pin, 0, 0, clock_pin])
            add(("macros", "view: data pins and outputs"), [values[0] - clock_pin, values[1], 0,
                                                           values[0] - clock_pin + values[1]], 0)
            add(("macros", "view: leakage"), [0, 0, values[2], values[2]], 0)
            leakage["macros"] += values[2]
            continue
        if kind == "physical":
            add(("physical", "taps, fillers"), values)
            continue
        flavour = FLAVOURS.get(master.rsplit("_", 1)[-1], "other")
        leakage[flavour] += values[2]
        unit = units.get(name, "no unit (port buffers)")
        if kind == "clock":
            if master.startswith("ICG"):
                sub = "macro clock gates" if ".u_gate." in name else "register clock gates"
            elif "clkmux" in name or master.startswith(("MUX", "AO22", "AOI22")):
                sub = "clock muxes"
            elif master.startswith(("DFF", "SDF")):
                sub = "divider and mask clock registers"
            else:
                sub = "tree buffers and inverters"
            add(("clock network", sub), values)
        elif unit == "spares":
            add(("spares", "flip-flops" if kind == "sequential" else "gates and ties"), values)
        elif unit == "hold":
            add(("hold buffers", "all"), values)
        elif kind == "sequential":
            add(("registers", unit), values)
            group = re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "[*]", name))
            groups[group][0] += 1
            groups[group][1] += values[3]
        else:
            add(("combinational", unit), values)

    total = sum(v[3] for k, v in table.items())
    if abs(total + fixed_total - args.total_mw) > 0.01:
        fail(f"sum {total:.3f} mW + fixed {fixed_total:.3f} mW differs from the check's {args.total_mw:.3f} mW")

    def rule(widths):
        return "  ".join("=" * w for w in widths)

    print(args.title)
    print("-" * len(args.title))
    print()
    widths = [15, 36, 7, 9, 9, 9, 9]
    print(rule(widths))
    print("  ".join(h.ljust(w) for h, w in zip(
        ["class", "part", "cells", "internal", "switching", "leakage", "total"], widths)))
    print(rule(widths))
    for group in ["macros", "clock network", "registers", "spares", "combinational", "hold buffers", "physical"]:
        keys = sorted((k for k in table if k[0] == group), key=lambda k: -table[k][3])
        for key in keys:
            row = table[key]
            print("  ".join([group.ljust(widths[0]), key[1].ljust(widths[1]), str(row[4]).rjust(widths[2])]
                            + [f"{x:.3f}".rjust(w) for x, w in zip(row[:4], widths[3:])]))
        if keys:
            sums = [sum(table[k][i] for k in keys) for i in range(4)]
            print("  ".join([group.ljust(widths[0]), "(sum)".ljust(widths[1]),
                             str(sum(table[k][4] for k in keys)).rjust(widths[2])]
                            + [f"{x:.3f}".rjust(w) for x, w in zip(sums, widths[3:])]))
    print("  ".join(["macros".ljust(widths[0]), "fixed estimate of the limits".ljust(widths[1]),
                     str(len(macro_rows)).rjust(widths[2]), "".rjust(widths[3]), "".rjust(widths[4]),
                     "".rjust(widths[5]), f"{fixed_total:.3f}".rjust(widths[6])]))
    print("  ".join(["total".ljust(widths[0]), "".ljust(widths[1]), "".rjust(widths[2]), "".rjust(widths[3]),
                     "".rjust(widths[4]), "".rjust(widths[5]), f"{total + fixed_total:.3f}".rjust(widths[6])]))
    print(rule(widths))
    print()
    print("Leakage by threshold flavour (mW): " + ", ".join(
        f"{k} {v:.3f}" for k, v in sorted(leakage.items(), key=lambda kv: -kv[1])))
    print()
    widths = [34, 17, 12, 10, 10, 9, 8]
    print(rule(widths))
    print("  ".join(h.ljust(w) for h, w in zip(
        ["macro", "master", "edges/ns", "clock pin", "data pins", "leakage", "fixed"], widths)))
    print(rule(widths))
    for name, master, rate, clock_pin, data, switching, leak, fix in sorted(macro_rows):
        print("  ".join([name.ljust(widths[0]), master.ljust(widths[1]), f"{rate / 2e9:.3f}".rjust(widths[2]),
                         f"{clock_pin:.3f}".rjust(widths[3]), f"{data + switching:.3f}".rjust(widths[4]),
                         f"{leak:.3f}".rjust(widths[5]), f"{fix:.3f}".rjust(widths[6])]))
    print(rule(widths))
    print()
    widths = [52, 7, 9]
    print("Largest register groups (bit and lane indices merged), mW:")
    print()
    print(rule(widths))
    print("  ".join(h.ljust(w) for h, w in zip(["register group", "bits", "total"], widths)))
    print(rule(widths))
    for group, (count, value) in sorted(groups.items(), key=lambda kv: -kv[1][1])[:15]:
        print("  ".join([group.ljust(widths[0]), str(count).rjust(widths[1]), f"{value:.3f}".rjust(widths[2])]))
    print(rule(widths))
    print()
    if args.summary_json:
        import json
        summary = {"total": total + fixed_total, "fixed estimate": fixed_total}
        for (group, part), row in table.items():
            summary[f"{group}: {part}"] = row[3]
            summary[group] = summary.get(group, 0.0) + row[3]
        for flavour, value in leakage.items():
            summary[f"leakage: {flavour}"] = value
        with open(args.summary_json, "w") as handle:
            json.dump(summary, handle, indent=1, sort_keys=True)
    unlabelled = sum(1 for n in power if classes[n]["kind"] not in ("physical", "macro") and n not in units)
    print(f"Cells without a unit: {unlabelled}.")


if __name__ == "__main__":
    main()
