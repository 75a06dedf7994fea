#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from netlist_sim import ROOT, CannotRun, simulate

parser = argparse.ArgumentParser(description="Shift group check of the RTL: exactly one group of clock gates "
                                 "on every tclk edge in shift, from every start state of the shift phase.")
parser.add_argument("--rtl", default=str(ROOT / "rtl"))
parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "shift_groups"))
args = parser.parse_args()

GROUPS = 4
QUARTER = 625                       # ps, tclk at 2.5 ns
FILL_EDGES = 8
LOW_EDGE = FILL_EDGES + 1
EDGES = LOW_EDGE + 8
MAX_STATE_BITS = 6
CALIBRATION_STEPS = GROUPS + 2      # no enable, each enable alone, then scan_en alone
HELD = "0" * CALIBRATION_STEPS
OPEN_IN_SHIFT = "0" * (GROUPS + 1) + "1"


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)


def rtl_files(folder):
    rtl = sorted(folder.glob("*.sv"))
    package = folder / "knysna_bin_pkg.sv"
    if package not in rtl:
        raise CannotRun(f"{package} not found")
    rtl.remove(package)
    return [package, *rtl, ROOT / "sim" / "asap7_cells.sv", ROOT / "sim" / "fakeregfile_128x64.sv"]


def module_text(sources, name):
    for text in sources:
        match = re.search(rf"^\s*module\s+{name}\b.*?^\s*endmodule\b", text, re.MULTILINE | re.DOTALL)
        if match:
            return match.group(0)
    raise CannotRun(f"module {name} not found")


def phase_logic(sources, top):
    """The shift-phase instance in the top, the net of its enables and the registers it holds, with widths."""
    top_text = module_text(sources, top)
    instance = re.search(r"^\s*shift_phase\s+(\w+)\s*\((.*?)\);", top_text, re.MULTILINE | re.DOTALL)
    if instance is None:
        raise CannotRun(f"no shift_phase instance in {top}")
    net = re.search(r"\.shift_enable\s*\(\s*(\w+)\s*\)", instance.group(2))
    if net is None:
        raise CannotRun(f"{instance.group(1)} drives no shift_enable net")
    phase_text = module_text(sources, "shift_phase")
    names = []
    for block in re.findall(r"\balways_ff\b(.*?)(?=\balways\w*\b|\bassign\b|\bendmodule\b)", phase_text, re.DOTALL):
        for statement in re.split(r";|\bbegin\b|\bend\b", block):
            target = re.match(r"\s*(?:@\s*\([^)]*\)\s*|if\s*\(.*\)\s*|else\s+)*(\w+)\s*(?:\[[^\]]*\])?\s*<=", statement, re.DOTALL)
            if target and target.group(1) not in names:
                names.append(target.group(1))
    if not names:
        raise CannotRun("no register found in shift_phase")
    registers = []
    for name in names:
        declaration = re.search(rf"\blogic\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*{name}\s*;", phase_text)
        if declaration is None:
            raise CannotRun(f"no declaration of shift_phase register {name}")
        high, low = declaration.groups()
        registers.append((name, abs(int(high) - int(low)) + 1 if high else 1))
    return instance.group(1), net.group(1), registers


def bench(top, instance, net, registers, state, macros):
    forces = []
    releases = []
    offset = 0
    for name, width in reversed(registers):
        value = (state >> offset) & ((1 << width) - 1)
        forces.append(f"    force dut.{instance}.{name} = {width}'d{value};")
        releases.append(f"    release dut.{instance}.{name};")
        offset += width
    calibration = []
    for step in range(GROUPS + 1):
        value = 0 if step == 0 else 1 << (step - 1)
        calibration += [f"    force dut.{net} = {GROUPS}'b{value:0{GROUPS}b};",
                        f"    #10 shift_groups_pkg::calibration_step = {step};",
                        "    #10;"]
    calibration += [f"    force dut.{net} = {GROUPS}'b{0:0{GROUPS}b};",
                    "    scan_en = 1'b1;",
                    f"    #10 shift_groups_pkg::calibration_step = {GROUPS + 1};",
                    "    #10 scan_en = 1'b0;"]
    binds = "\n".join(f"bind {macro} shift_groups_macro macro_marker ();" for macro in macros)
    return f"""`timescale 1ps/1ps

package shift_groups_pkg;
  int edge_number = 0;
  int calibration_step = -1;
  bit report = 1'b0;
endpackage

module shift_groups_probe (
  input logic gated_clk,
  input logic test_enable
);

  logic [{GROUPS + 1}:0] follows = 'x;
  logic [{EDGES}:0] pulses = '0;

  always @(shift_groups_pkg::calibration_step) begin
    if (shift_groups_pkg::calibration_step >= 0) begin
      follows[shift_groups_pkg::calibration_step] = test_enable;
    end
  end

  always @(posedge gated_clk) begin
    pulses[shift_groups_pkg::edge_number] = 1'b1;
  end

  initial begin
    wait (shift_groups_pkg::report);
    $display("shift_groups gate %m %b %b", follows, pulses);
  end

endmodule

module shift_groups_macro;

  initial begin
    wait (shift_groups_pkg::report);
    $display("shift_groups macro %m");
  end

endmodule

bind clock_gate shift_groups_probe gate_probe (.gated_clk(gated_clk), .test_enable(test_enable));
{binds}

module shift_groups_tb;

  logic         tclk = 1'b0;
  logic         scan_en = 1'b0;
  logic         tri_ready;
  logic         l2_wr_valid;
  logic [27:0]  l2_wr_addr;
  logic [127:0] l2_wr_data;
  logic         l2_link_up;
  logic         cfg_ack;
  logic         cfg_err;
  logic [31:0]  cfg_rdata;
  logic [15:0]  scan_out;

  // Both resets stay asserted, so that the design's own assertions, which are off in reset, do not fire on
  // the unknown state of a block that was never reset.
  {top} dut (
    .gclk(1'b0),
    .rst_n(1'b0),
    .cfg_clk(1'b0),
    .cfg_rst_n(1'b0),
    .tclk(tclk),
    .tri_valid(1'b0),
    .tri_ready(tri_ready),
    .tri_data(256'd0),
    .l2_wr_valid(l2_wr_valid),
    .l2_wr_addr(l2_wr_addr),
    .l2_wr_data(l2_wr_data),
    .l2_credit(1'b0),
    .l2_link_up(l2_link_up),
    .cfg_req(1'b0),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_write(1'b0),
    .cfg_addr(6'd0),
    .cfg_wdata(32'd0),
    .cfg_rdata(cfg_rdata),
    .test_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // START STATE
  initial begin
{chr(10).join(forces)}
    #100;
{chr(10).join(releases)}
  end

  // CALIBRATION
  // No enable, then each alone, then scan_en with no enable, tells which enable every gate's test enable
  // follows. The enables are recomputed when scan_en rises, after the release.
  initial begin
    #200;
{chr(10).join(calibration)}
    release dut.{net};
  end

  // TCLK
  initial begin
    #{4 * QUARTER};
    forever begin
      tclk = 1'b1;
      #{2 * QUARTER} tclk = 1'b0;
      #{2 * QUARTER};
    end
  end

  // EDGES
  // scan_en changes a quarter period after the edge before. It is high from before the first edge, low for
  // edge {LOW_EDGE} alone and high again after it.
  logic [{GROUPS - 1}:0] enables [1:{EDGES}];

  initial begin
    #{QUARTER};
    for (int n = 1; n <= {EDGES}; n++) begin
      shift_groups_pkg::edge_number = n;
      scan_en = n != {LOW_EDGE};
      #{3 * QUARTER - 1} enables[n] = dut.{net};
      #{QUARTER + 1};
    end
    for (int n = 1; n <= {EDGES}; n++) begin
      $display("shift_groups edge %0d %b", n, enables[n]);
    end
    shift_groups_pkg::report = 1'b1;
    #10 $display("shift_groups done");
    $finish;
  end

endmodule
"""


def run_state(files, top, phase, state, macros, work):
    instance, net, registers = phase
    folder = work / f"state_{state}"
    folder.mkdir(parents=True, exist_ok=True)
    testbench = folder / "shift_groups_tb.sv"
    testbench.write_text(bench(top, instance, net, registers, state, macros))
    code, output = simulate("shift_groups_tb", [*files, testbench], folder)
    log = folder / "sim.log"
    if code != 0:
        raise CannotRun(f"the simulator exited with {code}, see {log}")
    gates = {}
    macro_scopes = set()
    enables = {}
    done = False
    for line in output.splitlines():
        if not line.startswith("shift_groups "):
            continue
        words = line.split()
        if words[1] == "gate" and len(words) == 5 and re.fullmatch(r"[01xz]+", words[3] + words[4]):
            path = words[2].rsplit(".", 1)[0]
            gates[path] = (words[3][::-1], words[4][::-1])
        elif words[1] == "macro" and len(words) == 3:
            macro_scopes.add(words[2].rsplit(".", 2)[0])
        elif words[1] == "edge" and len(words) == 4 and re.fullmatch(r"[01xz]+", words[3]):
            enables[int(words[2])] = words[3]
        elif words[1] == "done" and len(words) == 2:
            done = True
        else:
            raise CannotRun(f"unparsed line in {log}: {line}")
    if not done or len(enables) != EDGES:
        raise CannotRun(f"the simulation did not finish, see {log}")
    if not gates:
        raise CannotRun(f"no clock gate found in the simulation, see {log}")
    return gates, macro_scopes, enables


def state_name(registers, state):
    parts = []
    offset = sum(width for _, width in registers)
    for name, width in registers:
        offset -= width
        parts.append(f"{name}={(state >> offset) & ((1 << width) - 1):0{width}b}")
    return " ".join(parts)


def describe(pulsed, members, held):
    parts = []
    for group in range(GROUPS):
        count = len(pulsed & members[group])
        if count == len(members[group]):
            parts.append(str(group))
        elif count:
            parts.append(f"{group}:{count}/{len(members[group])}")
    if pulsed & held:
        parts.append(f"held:{len(pulsed & held)}")
    return "+".join(parts) or "-"


def check_edges(gates, members, held, opened, enables, edges):
    """The group that each edge shifts (None where it is not exactly one group), a label for each edge, and
    the misses found. A gate open in shift must pulse on every edge and counts in no group."""
    shifted = []
    labels = []
    misses = []
    for n in edges:
        closed = sorted(path for path in opened if gates[path][1][n] != "1")
        if closed:
            misses.append(f"edge {n}: {len(closed)} gates open in shift do not pulse ({closed[0]})")
        pulsed = {path for path, (_, pulses) in gates.items() if pulses[n] == "1" and path not in opened}
        exact = [group for group in range(GROUPS) if pulsed == members[group]]
        shifted.append(exact[0] if exact else None)
        labels.append(describe(pulsed, members, held))
        if exact:
            continue
        misses.append(f"edge {n} clocks " + (f"groups {labels[-1]}" if pulsed else "no gate"))
        for group in range(GROUPS):
            idle = sorted(members[group] - pulsed)
            if enables[n][GROUPS - 1 - group] == "1" and idle:
                misses.append(f"edge {n}: shift_enable[{group}] high, {len(idle)} of its "
                              f"{len(members[group])} gates idle ({idle[0]})")
    return shifted, labels, misses


try:
    rtl = Path(args.rtl)
    if not rtl.is_absolute():
        rtl = ROOT / rtl
    if not rtl.is_dir():
        raise CannotRun(f"RTL folder {rtl} not found")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    top = design["top"]
    macros = design["macros"]
    files = rtl_files(rtl)
    sources = [strip_comments(path.read_text()) for path in files]
    phase = phase_logic(sources, top)
    instance, net, registers = phase
    state_bits = sum(width for _, width in registers)
    if state_bits > MAX_STATE_BITS:
        raise CannotRun(f"{instance} holds {state_bits} bits, more start states than the check runs")
    gate_names = set()
    for text in sources:
        gate_names.update(re.findall(r"^\s*clock_gate\s+(\w+)\s*\(", text, re.MULTILINE))
    if not gate_names:
        raise CannotRun(f"no clock_gate instance in {rtl}")

    runs = []
    for state in range(1 << state_bits):
        runs.append(run_state(files, top, phase, state, macros, work))

    gates, macro_scopes, _ = runs[0]
    probed = {path.rsplit(".", 1)[1] for path in gates}
    if not probed & gate_names:
        raise CannotRun("the probes found none of the RTL's clock gates")
    calibration = {path: follows for path, (follows, _) in gates.items()}
    for other, _, _ in runs[1:]:
        if {path: follows for path, (follows, _) in other.items()} != calibration:
            raise CannotRun("the gates' calibration differs between start states")
except CannotRun as error:
    print(f"FAIL shift_groups: cannot run: {error}")
    sys.exit(2)

# A gate of the RTL that is not probed lies in a generate branch that these parameters leave out.
unused = sorted(gate_names - probed)
if unused:
    print(f"  not elaborated: {', '.join(unused)}")

# GROUPS
# A gate belongs to the group whose enable alone raises its test enable. A gate that follows no enable
# may only clock a macro, which holds no scan flop. A gate whose test enable is scan_en is open in shift,
# and the gates below it pick the group; the scan shift check on the final netlist counts the flops that
# each edge clocks.
followed = ["".join("1" if step == group + 1 else "0" for step in range(CALIBRATION_STEPS))
            for group in range(GROUPS)]
members = [set() for _ in range(GROUPS)]
held = set()
opened = set()
structure = []
for path, (follows, _) in sorted(gates.items()):
    if follows == OPEN_IN_SHIFT:
        opened.add(path)
        continue
    if follows == HELD:
        held.add(path)
        if path.rsplit(".", 1)[0] not in macro_scopes:
            structure.append(f"{path} follows no shift enable and clocks no macro")
        continue
    if follows in followed:
        members[followed.index(follows)].add(path)
    else:
        structure.append(f"{path} test enable {follows[::-1]} over the calibration, not one shift enable")
for group in range(GROUPS):
    if not members[group]:
        structure.append(f"group {group} has no clock gate")
for line in structure[:10]:
    print(f"  {line}")
if len(structure) > 10:
    print(f"  ... {len(structure) - 10} more")

# START STATES
fill_edges = range(1, FILL_EDGES + 1)
restart_edges = range(LOW_EDGE + 1, EDGES + 1)
expected = [n % GROUPS for n in range(len(restart_edges))]
failed_states = 0
for state, (state_gates, _, enables) in enumerate(runs):
    fill, fill_labels, misses = check_edges(state_gates, members, held, opened, enables, fill_edges)
    restart, restart_labels, restart_misses = check_edges(state_gates, members, held, opened, enables,
                                                          restart_edges)
    misses += restart_misses
    early = [path for path, (_, pulses) in state_gates.items() if pulses[0] == "1"]
    if early:
        misses.append(f"{len(early)} gates pulse before the first edge")
    for group in range(GROUPS):
        if group not in fill:
            misses.append(f"group {group} never shifts on edges 1 to {FILL_EDGES}")
    if None not in fill and any((second - first) % GROUPS != 1 for first, second in zip(fill, fill[1:])):
        misses.append(f"edges 1 to {FILL_EDGES} take the groups out of order")
    if None not in restart and restart != expected:
        misses.append(f"after the edge with scan_en low the groups come {' '.join(restart_labels)}, "
                      f"not {' '.join(map(str, expected))}")

    line = (f"{instance}.{state_name(registers, state)}: groups {' '.join(fill_labels)}, "
            f"after scan_en low {' '.join(restart_labels)}")
    if misses:
        failed_states += 1
        line += f": {misses[0]}" + (f" (and {len(misses) - 1} more)" if len(misses) > 1 else "")
    print(line)

passed = not structure and failed_states == 0
sizes = "/".join(str(len(group)) for group in members)
shown = rtl.relative_to(ROOT) if rtl.is_relative_to(ROOT) else rtl
summary = (f"{shown}, {len(runs)} start states of "
           f"{instance} ({', '.join(name for name, _ in registers)}), {len(gates)} clock gates "
           f"(groups {sizes}, {len(held)} held, {len(opened)} open in shift)")
if passed:
    print(f"PASS shift_groups: {summary}, exactly one group on every edge in order, group 0 first after scan_en low")
else:
    print(f"FAIL shift_groups: {summary}, {failed_states} start states fail" +
          (f", {len(structure)} gate faults" if structure else ""))
sys.exit(0 if passed else 1)
