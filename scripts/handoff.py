#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from fnmatch import fnmatch
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ("func", "capture", "shift")
CORNERS = {"SS": "slow", "FF": "fast"}
SUPPLY_LAYER = "M9"
POWER_MODES = ("func", "shift")
# One layout serves both speed grades. A grade's sign-off configuration, written SDC, hand-off SDC and
# power runs carry its suffix.
GRADES = {"1.1 GHz": "", "1.2 GHz": "_1200"}
BOTH = "both"
BUDGET_PORTS = ("tri_valid", "l2_credit")
# flow/views.tcl writes the timing views from the layout's constraints, which it takes from these variables.
VIEW_SDC = {"func": "PD_SDC", "capture": "PD_SDC_CAPTURE", "shift": "PD_SDC_SHIFT"}

# Commands that a written SDC may hold. Anything else, a helper's proc or a source line among them,
# means that the file needs something beside itself.
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "current_design", "group_path", "set",
    "set_case_analysis", "set_clock_gating_check", "set_clock_groups", "set_clock_latency",
    "set_clock_sense", "set_clock_transition", "set_clock_uncertainty", "set_data_check",
    "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load",
    "set_ideal_network", "set_input_delay", "set_input_transition", "set_load", "set_logic_dc",
    "set_logic_one", "set_logic_zero", "set_max_capacitance", "set_max_delay", "set_max_fanout",
    "set_max_time_borrow", "set_max_transition", "set_min_delay", "set_min_pulse_width",
    "set_multicycle_path", "set_operating_conditions", "set_output_delay", "set_port_fanout_number",
    "set_propagated_clock", "set_sense", "set_timing_derate", "set_units", "set_wire_load_mode",
    "set_wire_load_model",
}
SDC_QUERIES = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design", "get_cells",
    "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports",
    "list",
}

LEF_HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"}
LEF_MACRO = {"FOREIGN", "CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PIN", "OBS", "END"}
LEF_PIN = {"DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "POLYGON", "END"}
LEF_OBS = {"LAYER", "RECT", "POLYGON", "END"}

parser = argparse.ArgumentParser(description="Copy the hand-off set of the final layout into one folder, "
                                 "check it and write its power figures and manifest.")
parser.add_argument("--design", default="knysna_bin")
parser.add_argument("--layout", default="build/pd", help="the layout folder with 8_final and the views")
parser.add_argument("--reports", default="build/signoff", help="the folder of the sign-off power runs")
parser.add_argument("--out", default="build/handoff")
parser.add_argument("--variant", default="",
                    help="the suffix of a change's sign-off configurations, such as _eco for knysna_bin_eco.toml")
parser.add_argument("--used-spares", default="", help="a change's list of used spares, one name a line")
args = parser.parse_args()

design = args.design
layout = Path(args.layout)
reports = Path(args.reports)
out = Path(args.out)
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL handoff: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def stamp(stage):
    path = layout / "stamps" / f"{stage}.hash"
    if not path.exists():
        fail(f"{shown(path)} is missing, so the stage {stage} cannot be named")
        return "missing"
    return path.read_text().split()[0][:12]


# GRADES
def read_config(path):
    """The modes, clocks and port budgets of a sign-off configuration, its includes first, as the sign-off
    joins them."""
    joined = {"mode": [], "clock": [], "port": []}
    if not path.exists():
        fail(f"{shown(path)} is missing")
        return joined
    table = tomllib.loads(path.read_text())
    includes = table.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        for key, values in read_config(ROOT / name).items():
            joined[key] += values
    joined["mode"] += table.get("mode", [])
    joined["clock"] += table.get("timing", {}).get("clock", [])
    joined["port"] += table.get("timing", {}).get("port", [])
    return joined


def mode_sdc(config, mode):
    for entry in config["mode"]:
        if entry.get("name") == mode and entry.get("sdc"):
            return ", ".join(entry["sdc"])
    fail(f"no SDC for the mode {mode} in a grade's sign-off configuration")
    return "no SDC"


def clock_periods(config, mode):
    return {clock["name"]: clock["period_ns"] for clock in config["clock"]
            if mode in clock.get("modes", [mode]) and "period_ns" in clock}


# The first entry that matches binds, as in the limits.
def input_budget(config, mode, port):
    for entry in config["port"]:
        if ("input_ns" in entry and mode in entry.get("modes", [mode])
                and any(fnmatch(port, pattern) for pattern in entry["name"])):
            return entry["input_ns"][1]
    return None


# A change's configurations carry its suffix after the grade's, and so do its power runs.
grades = {grade: (suffix + args.variant, read_config(ROOT / "signoff" / f"{design}{suffix}{args.variant}.toml"))
          for grade, suffix in GRADES.items()}


# HAND-OFF SET
# Each entry: file in the hand-off folder, source in the layout folder, what made it, stage, grade.
entries = [
    (f"{design}.gds", "8_final.gds",
     "GDS merge of the final DEF with the cell layouts (flow/merge_gds.py, called by flow/finish.tcl), "
     "with the register file's LEF abstract in place of the layout that the kit lacks", "final", BOTH),
    (f"{design}.lef", "8_final.lef", "write_abstract_lef in flow/finish.tcl", "final", BOTH),
    (f"{design}.v", "8_final.v", "write_verilog in flow/finish.tcl, without tap, fill and decap cells", "final",
     BOTH),
    (f"{design}.spef", "8_final.spef", "extract_routed in flow/finish.tcl", "final", BOTH),
    (f"{design}.spares.csv", "8_final.spares.csv",
     "flow/finish.tcl: name, cell, place in um and orientation of each spare cell; the spare-cell check holds "
     "them to the places that flow/spares.tcl gave them", "final", BOTH),
]
for grade, (suffix, config) in grades.items():
    suffix = GRADES[grade]
    for mode in MODES:
        entries.append((f"{design}{suffix}.{mode}.sdc", f"8_final{suffix}.{mode}.sdc",
                        f"write_sdc in flow/sdc.tcl, from {mode_sdc(config, mode)}", "final", grade))
view_sdc = {mode: shown(os.environ.get(variable) or ROOT / "constraints" / f"{mode}.sdc")
            for mode, variable in VIEW_SDC.items()}
for mode in MODES:
    for tag, corner in CORNERS.items():
        made_by = (f"write_timing_model in flow/views.tcl, {corner} corner alone, from {view_sdc[mode]} "
                   "without set_driving_cell")
        if mode == "shift":
            made_by += ", with the hold check of the functional inputs cut"
        entries.append((f"{design}_{mode}_{tag}.lib", f"{design}_{mode}_{tag}.lib", made_by, f"views_{mode}", BOTH))

# SPARES USED BY A CHANGE
# The spare list gains a column that marks the spares that a change has wired.
def mark_used(path, made_by):
    used_path = Path(args.used_spares)
    if not used_path.exists():
        fail(f"{shown(used_path)} is missing")
        return made_by
    used = {line.strip() for line in used_path.read_text().splitlines()
            if line.strip() and not line.startswith("#")}
    rows = list(csv.reader(path.read_text().splitlines()))
    names = {row[0] for row in rows[1:]}
    for name in sorted(used - names):
        fail(f"{name} is on {shown(used_path)} but not on the spare list")
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(rows[0] + ["used"])
        for row in rows[1:]:
            writer.writerow(row + ["yes" if row[0] in used else "no"])
    return made_by + f"; the used column marks the {len(used)} spares on {shown(used_path)}"


# A failed run leaves no older hand-off folder behind that could be taken for this one.
staging = out.with_name(out.name + ".partial")
shutil.rmtree(out, ignore_errors=True)
shutil.rmtree(staging, ignore_errors=True)
staging.mkdir(parents=True)
rows = []
for name, source, made_by, stage, grade in entries:
    path = layout / source
    if not path.exists():
        fail(f"{shown(path)} is missing")
        continue
    shutil.copyfile(path, staging / name)
    if name == f"{design}.spares.csv" and args.used_spares:
        made_by = mark_used(staging / name, made_by)
    stage_name = "8_final" if stage == "final" else stage.replace("_", " ")
    rows.append([name, grade, made_by, f"{stage_name} (stamp {stamp(stage)})", shown(path)])


# STANDALONE CONSTRAINTS
def logical_lines(path):
    text = path.read_text()
    number = 1
    for chunk in re.split(r"(?<!\\)\n", text):
        yield number, chunk.replace("\\\n", " ").strip()
        number += chunk.count("\n") + 1


def check_sdc(path):
    commands = 0
    for number, line in logical_lines(path):
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command == "source":
            fail(f"{path.name} line {number} sources {' '.join(line.split()[1:])}, so it does not stand alone")
            continue
        if command not in SDC_COMMANDS:
            fail(f"{path.name} line {number}: {command} is not an SDC command (a helper's proc?)")
            continue
        bare = line
        while re.search(r"\{[^{}]*\}", bare):
            bare = re.sub(r"\{[^{}]*\}", "", bare)
        for query in re.findall(r"\[\s*([^\s\[\]]+)", bare):
            if query not in SDC_QUERIES:
                fail(f"{path.name} line {number}: [{query} ...] is not an SDC query (a helper's proc?)")
        if "$" in bare:
            fail(f"{path.name} line {number} reads a Tcl variable, so it does not stand alone")
        commands += 1
    if commands == 0:
        fail(f"{path.name} holds no constraint")
    return commands


# The written SDC is in the kit's time unit, ps. Its clocks and the budgets of one port of each gclk
# interface must be the grade's, so that no grade's file stands in for the other's.
def check_grade(path, config, mode):
    periods = {}
    delays = {}
    for _, line in logical_lines(path):
        clock = re.match(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)\s", line)
        if clock:
            periods[clock.group(1)] = float(clock.group(2))
        delay = re.match(r"set_input_delay\s+([\d.]+)\s.*\s-max\s.*\[get_ports \{?([\w\[\]]+)\}?\]$", line)
        if delay:
            delays.setdefault(delay.group(2), set()).add(float(delay.group(1)))
    figures = []
    for name, period in clock_periods(config, mode).items():
        written = periods.get(name)
        if written is None:
            fail(f"{path.name} creates no clock {name}, which the grade's limits time in {mode}")
        elif abs(written - period * 1000) > 0.5:
            fail(f"{path.name}: {name} has a period of {written:g} ps, the grade's limits give {period * 1000:g} ps")
        else:
            figures.append(f"{name} {written:g} ps")
    for port in BUDGET_PORTS:
        budget = input_budget(config, mode, port)
        if budget is None:
            continue
        written = sorted(delays.get(port, ()))
        if not written:
            fail(f"{path.name} sets no maximum input delay on {port}")
        elif any(abs(value - budget * 1000) > 0.5 for value in written):
            fail(f"{path.name}: maximum input delay on {port} of {', '.join(f'{value:g}' for value in written)} ps, "
                 f"the grade's budget is {budget * 1000:g} ps")
        else:
            figures.append(f"{port} {budget * 1000:g} ps")
    return figures


sdc_summary = []
for grade, (suffix, config) in grades.items():
    suffix = GRADES[grade]
    for mode in MODES:
        path = staging / f"{design}{suffix}.{mode}.sdc"
        if path.exists():
            commands = check_sdc(path)
            figures = check_grade(path, config, mode)
            sdc_summary.append(f"{path.name} ({grade}): {commands} commands, all SDC, with no source line, "
                               f"helper proc or variable. {', '.join(figures)}, as the grade's limits give.")


# NETLIST PORTS
def netlist_ports(path):
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(design)}\b", line) is not None
                continue
            declared = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", line)
            if declared:
                direction, high, low, name = declared.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|reg|endmodule|[A-Za-z_]\w*\s+[\\\w])", line) and ports:
                break
    return ports


def count_macros(path, cell):
    with open(path) as handle:
        return sum(1 for line in handle if re.match(rf"\s*{re.escape(cell)}\s+\S+\s*\(", line))


netlist = staging / f"{design}.v"
ports = netlist_ports(netlist) if netlist.exists() else {}
if netlist.exists() and not ports:
    fail(f"{netlist.name}: no ports found for module {design}")


# ABSTRACT
def read_lef(path):
    lef = {"macro": None, "size": None, "pins": {}, "obs": {}}
    section = "header"
    pin = None
    layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if section == "header":
            if keyword == "MACRO":
                lef["macro"] = words[1]
                section = "macro"
            elif keyword not in LEF_HEADER:
                fail(f"{path.name} line {number} not understood: {line.strip()}")
        elif section == "macro":
            if keyword == "SIZE":
                lef["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "layers": {}}
                lef["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END" and words[1:] == [lef["macro"]]:
                section = "tail"
            elif keyword not in LEF_MACRO:
                fail(f"{path.name} line {number} not understood: {line.strip()}")
        elif section == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                pin["layers"][layer] = pin["layers"].get(layer, 0) + 1
            elif keyword == "END" and len(words) == 2:
                section = "macro"
            elif keyword not in LEF_PIN:
                fail(f"{path.name} line {number} not understood: {line.strip()}")
        elif section == "obs":
            if keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                lef["obs"][layer] = lef["obs"].get(layer, 0) + 1
            elif keyword == "END":
                section = "macro"
            elif keyword not in LEF_OBS:
                fail(f"{path.name} line {number} not understood: {line.strip()}")
        elif section == "tail" and line.strip() != "END LIBRARY":
            fail(f"{path.name} line {number} not understood after the macro: {line.strip()}")
    return lef


lef_summary = []
abstract = staging / f"{design}.lef"
if abstract.exists():
    lef = read_lef(abstract)
    if lef["macro"] != design:
        fail(f"{abstract.name} describes {lef['macro']}, not {design}")
    if lef["size"] is None:
        fail(f"{abstract.name} gives no SIZE")
    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(net)
        if pin is None or pin["use"] != use:
            fail(f"{abstract.name} has no {net} pin of USE {use}")
        elif SUPPLY_LAYER not in pin["layers"]:
            fail(f"{abstract.name}: the {net} pin has no shapes on {SUPPLY_LAYER}, where the bumps land")
        else:
            lef_summary.append(f"{net} as a {use.lower()} pin of {pin['layers'][SUPPLY_LAYER]} straps on "
                               f"{SUPPLY_LAYER}" + "".join(f", {count} shapes on {other}"
                                                            for other, count in pin["layers"].items()
                                                            if other != SUPPLY_LAYER))
    if not lef["obs"]:
        fail(f"{abstract.name} has no obstructions")
    missing = [f"M{level}" for level in range(1, 10) if f"M{level}" not in lef["obs"]]
    if missing:
        fail(f"{abstract.name} obstructs no shape on {', '.join(missing)}")
    pin_layers = sorted({layer for pin in signal_pins.values() for layer in pin["layers"]})
    width, height = lef["size"] or (0, 0)
    lef_summary.insert(0, f"macro {lef['macro']} of class BLOCK, {width:g} x {height:g} um")
    lef_summary.insert(1, f"{len(signal_pins)} signal pins on {', '.join(pin_layers)}")
    lef_summary.append("obstructions on " + ", ".join(f"{layer} ({count})" for layer, count in lef["obs"].items()))
    for name, direction in ports.items():
        if name not in signal_pins:
            fail(f"{abstract.name} has no pin for the port {name}")
        elif signal_pins[name]["direction"] != direction:
            fail(f"{abstract.name}: pin {name} is {signal_pins[name]['direction']}, the netlist says {direction}")
    for name in signal_pins:
        if ports and name not in ports:
            fail(f"{abstract.name} has a pin {name} that the netlist lacks")


# TIMING VIEWS
def read_liberty(path):
    text = path.read_text()
    view = {"library": None, "cell": None, "pins": {}, "corner": None}
    library = re.search(r"^\s*library\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.MULTILINE)
    cell = re.search(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.MULTILINE)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.MULTILINE)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*(-?[\d.]+)", text, re.MULTILINE)
    view["library"] = library and library.group(1)
    view["cell"] = cell and cell.group(1)
    if voltage and temperature:
        view["corner"] = f"{float(voltage.group(1)):g} V, {float(temperature.group(1)):g} C"
    pin = None
    for line in text.splitlines():
        opened = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
        if opened:
            pin = view["pins"].setdefault(opened.group(1), {"direction": None, "related": set()})
            continue
        if re.match(r"\s*(bus|bundle|cell)\s*\(", line):
            pin = None
            continue
        if pin is None:
            continue
        direction = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if direction:
            pin["direction"] = direction.group(1)
        related = re.match(r"\s*related_pin\s*:\s*\"?([^\";]+)\"?", line)
        if related:
            pin["related"].add(related.group(1))
    return view


view_summary = []
for mode in MODES:
    for tag in CORNERS:
        path = staging / f"{design}_{mode}_{tag}.lib"
        if not path.exists():
            continue
        view = read_liberty(path)
        if view["library"] != f"{design}_{mode}_{tag}" or view["cell"] != design:
            fail(f"{path.name}: library {view['library']} with cell {view['cell']}, "
                 f"expected {design}_{mode}_{tag} with {design}")
        if view["corner"] is None:
            fail(f"{path.name} gives no nominal voltage and temperature")
        for name, direction in ports.items():
            if name not in view["pins"]:
                fail(f"{path.name} has no pin for the port {name}")
            elif view["pins"][name]["direction"] != direction:
                fail(f"{path.name}: pin {name} is {view['pins'][name]['direction']}, the netlist says {direction}")
        timed = sum(1 for pin in view["pins"].values() if pin["related"])
        clocks = sorted({clock for pin in view["pins"].values() for clock in pin["related"]})
        # The chip times the scan ports from the test views, so both must carry tclk arcs there.
        if mode != "func":
            scan_ports = [name for name in ports if name.startswith(("scan_in[", "scan_out["))]
            untimed = [name for name in scan_ports if "tclk" not in view["pins"].get(name, {}).get("related", ())]
            if not scan_ports or untimed:
                fail(f"{path.name}: no tclk arc at {', '.join(untimed[:4]) or 'the scan ports'}"
                     + (f" and {len(untimed) - 4} more" if len(untimed) > 4 else ""))
        view_summary.append(f"{path.name}: {view['corner']}, {len(view['pins'])} pins, {timed} with arcs "
                            f"or checks against {', '.join(clocks) or 'no clock'}")


# POWER
# The macro figures come from the power limits file that the grade's power configuration includes.
def macro_figures(mode, suffix):
    config = ROOT / "signoff" / f"power_{mode}{suffix}.toml"
    if not config.exists():
        fail(f"{shown(config)} is missing")
        return config, {}
    includes = tomllib.loads(config.read_text()).get("include", [])
    limits = [name for name in ([includes] if isinstance(includes, str) else includes)
              if fnmatch(Path(name).name, "power_*.limits.toml")]
    if len(limits) != 1:
        fail(f"{shown(config)} includes {len(limits)} power limits files, expected one")
        return config, {}
    path = ROOT / limits[0]
    if not path.exists():
        fail(f"{shown(path)} is missing")
        return path, {}
    power = tomllib.loads(path.read_text()).get("power", {})
    if power.get("mode") != mode or not power.get("macro_mw"):
        fail(f"{shown(path)} gives no [power] macro_mw for mode {mode}")
        return path, {}
    return path, power


digests = {}


def layout_digest():
    path = layout / "8_final.def"
    if path not in digests:
        digests[path] = sha256(path) if path.exists() else None
    return digests[path]


def power_rows(grade, mode, definition):
    suffix, config = grades[grade]
    name = f"power_{mode}{suffix}"
    report_path = reports / name / "report.json"
    if not report_path.exists():
        fail(f"{shown(report_path)} is missing: run `signoff run signoff/{name}.toml --only power,ir` "
             "on the final layout first")
        return []
    report = json.loads(report_path.read_text())
    source = shown(report_path)
    found = []
    if report.get("name") != name:
        fail(f"{source} is of the configuration {report.get('name')}, expected {name}")
    layouts = [key for key in report.get("inputs", {}) if key.endswith(".def")]
    if len(layouts) != 1:
        fail(f"{source} names {len(layouts)} layouts among its inputs, expected one DEF")
    elif layout_digest() is None:
        fail(f"{shown(layout / '8_final.def')} is missing, so the layout of {source} cannot be confirmed")
    elif report["inputs"][layouts[0]] != layout_digest():
        fail(f"{source} was run on another layout than {shown(layout / '8_final.def')}")
    checks = report.get("checks", {})
    for check in ("power", "ir"):
        if check not in checks or "status" not in checks[check]:
            fail(f"{source} holds no {check} check")
        else:
            found.append([mode, f"{check} check", checks[check]["status"], "", f"{source} checks.{check}.status"])
    total = next((item for item in checks.get("power", {}).get("items", []) if item.get("name") == "total"), None)
    run = total and re.search(r"on the run (\S+), mode (\w+), corner (\w+)$", total.get("text", ""))
    if not run:
        fail(f"{source}: the power check's total item is missing or unparsed")
    elif run.group(2) != mode or run.group(3) != definition.get("corner"):
        fail(f"{source} is of mode {run.group(2)} at {run.group(3)}, expected {mode} at {definition.get('corner')}")
    else:
        found.append([mode, "workload", run.group(1), "", f"{source} checks.power total"])
        found.append([mode, "corner", run.group(3), "", f"{source} checks.power total"])
    # The bench takes gclk's period from the grade's design file, and the power scales with it.
    period = next((item for item in checks.get("power", {}).get("items", []) if item.get("name") == "period/gclk"), None)
    bench = period and re.search(r"runs gclk at ([\d.]+) ns, and the mode (\w+) signs it off at ([\d.]+) ns",
                                 period.get("text", ""))
    grade_period = clock_periods(config, "func").get("gclk")
    if not bench:
        fail(f"{source}: the power check's period/gclk item is missing or unparsed")
    elif grade_period is None or abs(float(bench.group(1)) - grade_period) > 1e-6:
        fail(f"{source}: the workload runs gclk at {bench.group(1)} ns, the {grade} grade at {grade_period} ns")
    elif mode == "func" and abs(float(bench.group(3)) - grade_period) > 1e-6:
        fail(f"{source}: the mode func signs gclk off at {bench.group(3)} ns, the {grade} grade at {grade_period} ns")
    else:
        found.append([mode, "gclk period", bench.group(1), "ns", f"{source} checks.power period/gclk"])
    figures = report.get("figures", {})
    for figure in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                   "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(figure), (int, float)):
            fail(f"{source} has no figure {figure}")
            continue
        found.append([mode, figure.removesuffix("_mw"), f"{figures[figure]:.3f}", "mW", f"{source} figures.{figure}"])
    rails = 0
    for item in checks.get("ir", {}).get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        drop = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", item.get("text", ""))
        if not drop:
            fail(f"{source}: IR item {item['name']} unparsed: {item.get('text')}")
            continue
        rails += 1
        where = f"{source} checks.ir {item['name']}"
        found.append([mode, f"ir_drop {net}", drop.group(1), "%", where])
        found.append([mode, f"ir_drop {net}", drop.group(3), "mV", where])
        found.append([mode, f"ir_drop_limit {net}", drop.group(2), "%", where])
        found.append([mode, f"ir_drop_worst_at {net}", drop.group(4), "", where])
    if rails < 2:
        fail(f"{source} gives the drop of {rails} rails, expected VDD and VSS")
    return [[grade, *row] for row in found]


power = [["grade", "mode", "quantity", "value", "unit", "source"]]
for grade, (suffix, _) in grades.items():
    for mode in POWER_MODES:
        limits_path, definition = macro_figures(mode, suffix)
        for cell, milliwatts in definition.get("macro_mw", {}).items():
            instances = count_macros(netlist, cell) if netlist.exists() else 0
            if instances == 0:
                fail(f"{netlist.name} holds no {cell}, which {shown(limits_path)} gives a figure for")
            power.append([grade, mode, f"macro_mw {cell}", f"{milliwatts:g}", "mW each",
                          f"{shown(limits_path)} power.macro_mw"])
            power.append([grade, mode, f"instances {cell}", str(instances), "", f"{netlist.name}"])
        power.extend(power_rows(grade, mode, definition))
with open(staging / "power.csv", "w", newline="") as handle:
    csv.writer(handle, lineterminator="\n").writerows(power)
rows.append(["power.csv", BOTH, "scripts/handoff.py from the sign-off power runs and their limits files, "
             "one row set for each grade", "sign-off power",
             ", ".join(shown(reports / f"power_{mode}{suffix}" / "report.json")
                       for suffix, _ in grades.values() for mode in POWER_MODES)])


# MANIFEST
def revision():
    try:
        commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short=12", "HEAD"],
                                capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "outside a git checkout"
    return f"commit {commit}" + (", with uncommitted changes" if changes else "")


expected = {row[0] for row in rows}
present = {path.name for path in staging.iterdir()}
for name in sorted(present - expected):
    fail(f"{name} is in the hand-off folder but not in its manifest")

if failures:
    print(f"FAIL handoff: {len(failures)} problems, no manifest written; the files so far are in {shown(staging)}")
    sys.exit(1)

lines = [
    f"{design} hand-off set",
    "=" * len(f"{design} hand-off set"),
    "",
    f"Built from {revision()}, layout folder {shown(layout)}.",
    "",
    "Speed grades",
    "------------",
    "",
    "One layout serves both speed grades. " + " ".join(
        f"The {grade} grade (gclk {clock_periods(config, 'func').get('gclk', 0) * 1000:g} ps) is signed off with "
        f"signoff/{design}{suffix}.toml, and its SDC files are {design}{GRADES[grade]}.MODE.sdc."
        for grade, (suffix, config) in grades.items()),
    "The GDS, LEF, netlist, SPEF and the Liberty views of each mode serve both grades, as the Grade column "
    "says. power.csv holds the figures of both grades, told apart by its grade column.",
    "",
    "Files",
    "-----",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - File",
    "     - Grade",
    "     - Bytes",
    "     - SHA-256",
    "     - Made by",
    "     - Stage",
    "     - Source",
]
for name, grade, made_by, stage, source in rows:
    path = staging / name
    lines += [f"   * - {name}", f"     - {grade}", f"     - {path.stat().st_size}", f"     - {sha256(path)}",
              f"     - {made_by}", f"     - {stage}", f"     - {source}"]
lines += ["", "Abstract", "--------", ""]
lines += [f"- {line}" for line in lef_summary]
lines += ["", "Timing views", "------------", ""]
lines += [f"- {line}" for line in view_summary]
lines += ["", "Constraints", "-----------", ""]
lines += [f"- {line}" for line in sdc_summary]
lines += ["", "Power", "-----", ""]
for grade in grades:
    for mode in POWER_MODES:
        figures = {(row[2], row[4]): row[3] for row in power[1:] if row[0] == grade and row[1] == mode}
        macros = ", ".join(f"{figures[key]} mW for each of {figures[('instances ' + key[0].split()[1], '')]} "
                           f"{key[0].split()[1]}" for key in figures if key[0].startswith("macro_mw "))
        drops = ", ".join(f"{key[0].split()[1]} {value} %" for key, value in figures.items()
                          if key[0].startswith("ir_drop ") and key[1] == "%")
        lines.append(f"- {grade}, {mode}: {figures[('power', 'mW')]} mW on {figures[('workload', '')]} with gclk "
                     f"at {figures[('gclk period', 'ns')]} ns, of which {figures[('macro_power', 'mW')]} mW in the "
                     f"macros ({macros} added to their Liberty power). Static IR drop {drops}.")
lines += ["- power.csv holds every figure with the report it was read from."]
(staging / "MANIFEST.rst").write_text("\n".join(lines) + "\n")

staging.rename(out)
print(f"PASS handoff: {len(rows)} files in {shown(out)}, listed in MANIFEST.rst")
