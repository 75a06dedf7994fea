#!/usr/bin/env python3
"""Cell power of a sign-off power run by kind and by unit, and the clock gates' enabled shares."""

import argparse
import collections
import csv
import glob
import json
import os
import re
import sys

UNITS = [
    (r"u_tri_intake\.", "tri_intake"),
    (r"u_coarse_walker\.", "coarse_walker"),
    (r"u_fine_tester\.", "fine_tester"),
    (r"u_hit_crossbar\.", "hit_crossbar"),
    (r"g_append\[(\d)\]\.", "append_bank_{0}"),
    (r"u_bank\[(\d)\]\.", "append_bank_{0}"),
    (r"u_flush_writer\.", "flush_writer"),
    (r"u_replay\[\d\]\.", "flush_writer"),
    (r"u_pass_sequencer\.", "pass_sequencer"),
    (r"u_(config_regs|cfg_port|reset_hold|gclk_reset_sync|cfg_reset_sync|shift_phase)\.", "config_side"),
    (r"u_mbist\.", "mbist"),
]
OWN_CLASSES = [
    (r"spare_", "spares"),
    (r"hold", "hold_buffers"),
    (r"scan_en_buffer_", "scan_enable_tree"),
]
NO_POWER = re.compile(r"^(DECAP|FILLER|TAPCELL)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")


def fail(message):
    print(f"FAIL power_breakdown: {message}")
    sys.exit(1)


def named_unit(name):
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return None


def own_class(name):
    for pattern, label in OWN_CLASSES:
        if name.startswith(pattern):
            return label
    return None


def pin_directions(lef_dir):
    directions = {}
    files = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    files += sorted(glob.glob(os.path.join(lef_dir, "fakeregfile_128x64.lef")))
    if not files:
        fail(f"no cell LEF in {lef_dir}")
    for path in files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
    return directions


def read_netlist(path):
    """Instances with their cell and pin-to-net map, from a flat structural netlist."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    statement = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for match in statement.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        conns = {}
        for pin, net in connection.findall(pins):
            net = net.strip()
            parts = net[1:-1].split(",") if net.startswith("{") else [net]
            nets = [part.strip().lstrip("\\") for part in parts]
            nets = [part for part in nets if part and not re.match(r"^\d+'[bh]", part)]
            if nets:
                conns[pin] = nets
        cells[name] = (cell, conns)
    assigns = re.findall(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", body)
    return cells, [(a.lstrip("\\"), b.lstrip("\\")) for a, b in assigns]


def read_activity(path):
    activity = {}
    line_re = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = line_re.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity read from {path}")
    return activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of a sign-off power run (--out of --only power)")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--out", required=True, help="folder for the tables")
    args = parser.parse_args()

    report_path = os.path.join(args.run, "report.json")
    table_path = os.path.join(args.run, "power/instances.tsv")
    netlist_path = os.path.join(args.run, "layout/final.v")
    activity_path = os.path.join(args.run, "activity/activity.tcl")
    for path in (report_path, table_path, netlist_path, activity_path):
        if not os.path.exists(path):
            fail(f"cannot run: {path} is missing")
    report = json.load(open(report_path))
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if key not in figures:
            fail(f"cannot run: {report_path} has no figure {key}")

    # INSTANCE POWER
    power = {}
    with open(table_path) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            try:
                power[row["instance"]] = (row["cell"], float(row["internal_w"]) * 1e3,
                                          float(row["switching_w"]) * 1e3, float(row["leakage_w"]) * 1e3)
            except (KeyError, ValueError):
                fail(f"unparsed line in {table_path}: {row}")
    if not power:
        fail(f"{table_path} lists no instance")

    # CONNECTIVITY
    directions = pin_directions(args.lef_dir)
    cells, assigns = read_netlist(netlist_path)
    missing = [name for name, row in power.items() if name not in cells and not NO_POWER.match(row[0])]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")
    alias = {}
    for left, right in assigns:
        alias[left] = right
    sinks = collections.defaultdict(list)
    drivers = {}
    for name, (cell, conns) in cells.items():
        for pin, nets in conns.items():
            direction = directions.get((cell, pin))
            if direction is None:
                fail(f"no direction for pin {pin} of {cell}")
            for net in nets:
                if direction == "OUTPUT":
                    drivers[net] = name
                else:
                    sinks[alias.get(net, net)].append((name, pin))

    # UNIT OF EACH INSTANCE
    # A named cell belongs to its unit by prefix. Every other cell takes the mean of its loads' shares, so
    # logic, repair buffers and clock buffers are split among the units whose registers, gates and macros
    # they feed.
    memo = {}

    def share(name):
        if name in memo:
            return memo[name]
        unit = own_class(name) or named_unit(name)
        cell = cells[name][0]
        if unit:
            memo[name] = {unit: 1.0}
            return memo[name]
        memo[name] = {}
        total = collections.Counter()
        count = 0
        for pin, nets in cells[name][1].items():
            if directions.get((cell, pin)) != "OUTPUT":
                continue
            for net in nets:
                loads = sinks.get(net, [])
                if not loads:
                    total["ports"] += 1.0
                    count += 1
                for load, _ in loads:
                    for key, value in share(load).items():
                        total[key] += value
                    count += 1
        result = {key: value / count for key, value in total.items()} if count else {"unconnected": 1.0}
        memo[name] = result
        return result

    sys.setrecursionlimit(100000)
    by_unit = collections.defaultdict(lambda: collections.Counter())
    macro_total = 0.0
    for name, (cell, internal, switching, leakage) in power.items():
        if NO_POWER.match(cell):
            if internal + switching + leakage > 0:
                fail(f"fill or tap cell {name} draws power")
            continue
        if cell.startswith("fakeregfile"):
            macro_total += internal + switching + leakage
            continue
        if SEQUENTIAL.match(cell):
            kind = "flops"
        elif CLOCK_GATE.match(cell):
            kind = "clock_gates"
        elif re.match(r"^clk", name) or name.startswith("clkbuf") or "clkload" in name:
            kind = "clock_buffers"
        else:
            kind = "logic"
        unit_share = share(name)
        if not unit_share:
            unit_share = {"unconnected": 1.0}
        weight = sum(unit_share.values())
        for unit, value in unit_share.items():
            fraction = value / weight
            by_unit[unit][kind + "_internal"] += internal * fraction
            by_unit[unit][kind + "_switching"] += switching * fraction
            by_unit[unit][kind + "_leakage"] += leakage * fraction

    os.makedirs(args.out, exist_ok=True)
    kinds = ["clock_buffers", "clock_gates", "flops", "logic"]
    columns = [f"{kind}_{part}" for kind in kinds for part in ("internal", "switching", "leakage")]
    cell_total = sum(sum(counter.values()) for counter in by_unit.values())
    with open(os.path.join(args.out, "by_unit.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit"] + columns + ["total_mw", "share_pct"])
        for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
            counter = by_unit[unit]
            total = sum(counter.values())
            writer.writerow([unit] + [f"{counter[c]:.4f}" for c in columns] + [f"{total:.4f}",
                                                                              f"{100 * total / cell_total:.2f}"])

    # KINDS
    expected = figures["power_mw"] - figures["macro_power_mw"]
    kind_rows = [
        ("cell power (power_mw - macro_power_mw)", expected),
        ("clock (clock_power_mw)", figures["clock_power_mw"]),
        ("sequential (sequential_power_mw)", figures["sequential_power_mw"]),
        ("combinational (combinational_power_mw)", figures["combinational_power_mw"]),
        ("sum of the instance table, cells only", cell_total),
        ("register files in the instance table (estimate, apart)", macro_total),
    ]
    for kind in kinds:
        for part in ("internal", "switching", "leakage"):
            kind_rows.append((f"{kind} {part} (instance table)",
                              sum(counter[f"{kind}_{part}"] for counter in by_unit.values())))
    with open(os.path.join(args.out, "by_kind.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["kind", "mw"])
        for label, value in kind_rows:
            writer.writerow([label, f"{value:.4f}"])
    if abs(cell_total - expected) > 0.01 * expected:
        fail(f"the instance table's cells sum to {cell_total:.3f} mW, the figures give {expected:.3f} mW")

    # CLOCK GATES
    activity = read_activity(activity_path)
    gated = collections.defaultdict(list)
    for name, (cell, conns) in cells.items():
        if SEQUENTIAL.match(cell) or cell.startswith("fakeregfile"):
            clock_pin = "CLK" if "CLK" in conns else "clk"
            for net in conns.get(clock_pin, []):
                gated[alias.get(net, net)].append(name)
    with open(os.path.join(args.out, "clock_gates.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["gate", "unit", "enabled_pct", "registers", "macros", "mean_change_pct", "gate_mw",
                         "registers_mw"])
        gate_count = 0
        for name, (cell, conns) in sorted(cells.items()):
            if not CLOCK_GATE.match(cell):
                continue
            gate_count += 1
            if "GCLK" not in conns:
                writer.writerow([name, own_class(name) or "other", "", 0, 0, "", f"{sum(power[name][1:]):.5f}", ""])
                continue
            clock = activity.get(f"{name}.CLK")
            gclk = activity.get(f"{name}.GCLK")
            if clock is None or gclk is None:
                fail(f"no activity on the pins of clock gate {name}")
            enabled = gclk[0] / clock[0] if clock[0] else 0.0
            loads = []
            frontier = list(conns["GCLK"])
            seen = set()
            while frontier:
                net = frontier.pop()
                if net in seen:
                    continue
                seen.add(net)
                loads += gated.get(net, [])
                for load, pin in sinks.get(net, []):
                    load_cell = cells[load][0]
                    if not SEQUENTIAL.match(load_cell) and not CLOCK_GATE.match(load_cell) \
                            and not load_cell.startswith("fakeregfile"):
                        for out_pin, out_nets in cells[load][1].items():
                            if directions.get((load_cell, out_pin)) == "OUTPUT":
                                frontier += out_nets
            registers = [load for load in loads if SEQUENTIAL.match(cells[load][0])]
            macros = [load for load in loads if cells[load][0].startswith("fakeregfile")]
            changes = []
            for register in registers:
                register_cell, register_conns = cells[register]
                out_pin = "QN" if "QN" in register_conns else "Q"
                rate = activity.get(f"{register}.{out_pin}")
                if rate is not None and gclk[0]:
                    changes.append(rate[0] / (clock[0] / 2))
            change = 100 * sum(changes) / len(changes) if changes else 0.0
            register_power = sum(sum(power[r][1:]) for r in registers if r in power)
            writer.writerow([name, named_unit(name) or own_class(name) or "other", f"{100 * enabled:.2f}",
                             len(registers), len(macros), f"{change:.2f}", f"{sum(power[name][1:]):.5f}",
                             f"{register_power:.5f}"])
    if gate_count == 0:
        fail("no clock gate in the netlist")
    print(f"PASS power_breakdown: {len(power)} instances, cell power {cell_total:.3f} mW of {expected:.3f} mW, "
          f"{gate_count} clock gates")


if __name__ == "__main__":
    main()
