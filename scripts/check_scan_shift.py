#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from netlist_sim import ROOT, CannotRun, netlist_files, simulate

SPARE_PREFIX = "spare_"
EDGE_LIMIT = 27.0      # percent of the scan flops that one tclk edge may clock
EXTRA_SHIFTS = 64      # bits checked at each chain's output beyond its length
OPENING_EDGES = 16     # shift edges counted from the start state, before scan_en first falls
PHASE_PREFIX = "u_shift_phase."
MAX_PHASE_FLOPS = 6    # 64 start states, one simulation each

parser = argparse.ArgumentParser(description="Shift simulation of the final netlist through every scan chain.")
parser.add_argument("--netlist", default=str(ROOT / "build" / "pd" / "8_final.v"))
parser.add_argument("--chains", default=str(ROOT / "build" / "pd" / "scan_chains.txt"))
parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "scan_shift"))
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--used-spares", default=os.environ.get("USED_SPARES", ""),
                    help="spares that a metal-only change uses, one name a line; USED_SPARES by default")
args = parser.parse_args()


class Miss(Exception):
    pass


def verilog_name(name):
    """A flat name as the netlist spells it: plain, or escaped and closed by a space."""
    name = name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def read_chains(path):
    chains = defaultdict(dict)
    groups = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            raise CannotRun(f"{path}:{number}: expected chain, group, position and instance")
        chain, group, position, instance = int(fields[0]), int(fields[1]), int(fields[2]), fields[3]
        if groups.setdefault(chain, group) != group:
            raise CannotRun(f"{path}:{number}: chain {chain} lies in two groups")
        if position in chains[chain]:
            raise CannotRun(f"{path}:{number}: chain {chain} has two flops at position {position}")
        chains[chain][position] = instance.replace("\\", "")
    ordered = {}
    for chain, members in sorted(chains.items()):
        if sorted(members) != list(range(len(members))):
            raise CannotRun(f"chain {chain} has gaps in its positions")
        ordered[chain] = [members[position] for position in range(len(members))]
    return ordered, groups


def read_used_spares(path):
    if not path:
        return set()
    if not Path(path).exists():
        raise CannotRun(f"list of used spares {path} not found")
    used = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if len(line.split()) != 1:
            raise CannotRun(f"{path}:{number}: expected one instance name")
        used.add(line.replace("\\", ""))
    return used


def read_clock_nets(text, used_spares):
    """Each scan flop of the netlist with the net on its clock pin. Spare flops are tied and in no chain,
    unless a change uses them."""
    flops = {}
    pattern = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    for master, instance, pins in pattern.findall(text):
        name = instance.lstrip("\\")
        if name.startswith(SPARE_PREFIX) and name not in used_spares:
            continue
        clock = re.search(r"\.CLK\(\s*(\\\S+\s|[^\s()]+)\s*\)", pins)
        if clock is None:
            raise CannotRun(f"scan flop {instance} has no clock net")
        flops[instance.lstrip("\\")] = clock.group(1).strip().lstrip("\\")
    return flops


def flop_table(models, master):
    """How a flop model keeps its state: the table's clock and data wires, its output pin and polarity.

    The state is set by forcing the table's own data and clock wires inside the cell and releasing them
    before the first tclk edge. The cell's ports are left alone, because a force on a port reaches the
    net outside, which the clock tree shares with other flops.
    """
    model = re.search(rf"^module\s+{master}\s*\(.*?^endmodule", models, re.MULTILINE | re.DOTALL)
    if model is None:
        raise CannotRun(f"no cell model for {master}")
    model = model.group(0)
    tables = [table for table in re.finditer(r"^\s*(altos_\w+)\s*\(([^)]*)\)\s*;", model, re.MULTILINE)
              if not table.group(1).endswith("_err")]
    if not tables:
        return None
    table = tables[0]
    wires = [wire.strip() for wire in table.group(2).split(",")]
    if table.group(1) != "altos_dff" or len(wires) != 5:
        raise CannotRun(f"no way to set the state of {master}: its model keeps it in {table.group(1)}")
    state, _, clock, data, _ = wires
    output = re.search(rf"^\s*(buf|not)\s*(?:#\S+\s*)?\(\s*(\w+)\s*,\s*{state}\s*\)\s*;", model, re.MULTILINE)
    if output is None:
        raise CannotRun(f"no output pin found for the state of {master}")
    return {"clock": clock, "data": data, "pin": output.group(2), "inverted": output.group(1) == "not"}


def read_phase_flops(text, models, scan_flops):
    """The non-scan flops of the shift phase logic, ordered by register name and bit.

    Any other cell of the phase logic that holds state, such as a latch, stops the check, since its state
    would go unset.
    """
    found = []
    pattern = re.compile(rf"^\s*(\w+)\s+\\?({re.escape(PHASE_PREFIX)}\S*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    for master, instance, pins in pattern.findall(text):
        if instance in scan_flops:
            continue
        table = flop_table(models, master)
        if table is None:
            continue
        if not re.search(rf"\.{table['pin']}\(", pins):
            raise CannotRun(f"phase flop {instance} has no {table['pin']} connection")
        bit = re.fullmatch(rf"{re.escape(PHASE_PREFIX)}(\w+)\[(\d+)\].*", instance)
        register, index = (bit.group(1), int(bit.group(2))) if bit else (instance[len(PHASE_PREFIX):], 0)
        found.append({"instance": instance, "register": register, "index": index, **table})
    found.sort(key=lambda flop: (flop["register"], -flop["index"]))
    return found


def register_label(phase_flops):
    registers = defaultdict(list)
    for flop in phase_flops:
        registers[flop["register"]].append(flop["index"])
    parts = []
    for register, indices in registers.items():
        parts.append(f"{register}[{max(indices)}:{min(indices)}]" if len(indices) > 1 else f"{register}[{indices[0]}]")
    return ",".join(parts)


try:
    netlist = Path(args.netlist)
    if not netlist.exists():
        raise CannotRun(f"netlist {netlist} not found")
    if not Path(args.chains).exists():
        raise CannotRun(f"chain list {args.chains} not found")
    chains, groups = read_chains(args.chains)
    if not chains:
        raise CannotRun(f"{args.chains} lists no chain")
    netlist_text = netlist.read_text()
    used_spares = read_used_spares(args.used_spares)
    flops = read_clock_nets(netlist_text, used_spares)
    used_flops = sorted(flop for flop in flops if flop.startswith(SPARE_PREFIX))

    # A chain file that disagrees with the netlist is a miss of the layout, not a reason that the check
    # cannot run.
    listed = [flop for members in chains.values() for flop in members]
    missing = [flop for flop in listed if flop not in flops]
    if missing:
        spare_note = " (a spare flop not on the list of used spares)" if missing[0].startswith(SPARE_PREFIX) else ""
        raise Miss(f"{len(missing)} listed flops are no scan flops of the netlist, such as {missing[0]}{spare_note}")
    doubled = [flop for flop, count in Counter(listed).items() if count > 1]
    if doubled:
        raise Miss(f"{len(doubled)} flops lie in two chains, such as {doubled[0]}")
    unchained = sorted(set(flops) - set(listed), key=lambda flop: (not flop.startswith(SPARE_PREFIX), flop))
    if unchained:
        spare_note = " (a used spare flop)" if unchained[0].startswith(SPARE_PREFIX) else ""
        raise Miss(f"{len(unchained)} scan flops of the netlist are in no chain of {args.chains}, such as "
                   f"{unchained[0]}{spare_note}")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    model_files = netlist_files(netlist, work)
    phase_flops = read_phase_flops(netlist_text, model_files[0].read_text(), set(flops))
    if not phase_flops:
        raise CannotRun(f"no non-scan flop named {PHASE_PREFIX}* in {netlist}")
    if len(phase_flops) > MAX_PHASE_FLOPS:
        raise CannotRun(f"{len(phase_flops)} phase flops give more start states than the check runs")
    short_label = register_label(phase_flops)
    label = PHASE_PREFIX + short_label

    randomness = random.Random(args.seed)
    chain_count = max(chains) + 1
    longest = max(len(members) for members in chains.values())
    shifts = longest + EXTRA_SHIFTS
    flops_per_net = Counter(flops[flop] for flop in listed)

    bench = []
    bench.append("`timescale 1ps/1ps\n")
    bench.append("module scan_shift_tb;\n")
    bench.append("  localparam int TCLK_HALF = 1250;\n")
    bench.append(f"  localparam int SCAN_FLOPS = {len(listed)};\n")
    bench.append(f"  localparam int SHIFTS = {shifts};\n")
    bench.append(f"  localparam int OPENING_EDGES = {OPENING_EDGES};\n")
    bench.append("  logic tclk = 1'b0;\n  logic scan_en = 1'b0;\n  logic [15:0] scan_in = '0;\n  logic [15:0] scan_out;\n")
    bench.append("  logic [27:0] l2_wr_addr;\n  logic [127:0] l2_wr_data;\n  logic [31:0] cfg_rdata;\n")
    bench.append("  logic tri_ready, l2_wr_valid, l2_link_up, cfg_ack, cfg_err;\n")
    bench.append("  logic tri_valid = 1'b0, l2_credit = 1'b0, cfg_req = 1'b0, cfg_write = 1'b0;\n"
                 "  logic [255:0] tri_data = '0;\n  logic [5:0] cfg_addr = '0;\n  logic [31:0] cfg_wdata = '0;\n")
    bench.append("  knysna_bin dut (.gclk(1'b0), .rst_n(1'b1), .cfg_clk(1'b0), .cfg_rst_n(1'b1), .tclk(tclk),\n"
                 "    .tri_valid(tri_valid), .tri_ready(tri_ready), .tri_data(tri_data), .l2_wr_valid(l2_wr_valid),\n"
                 "    .l2_wr_addr(l2_wr_addr), .l2_wr_data(l2_wr_data), .l2_credit(l2_credit), .l2_link_up(l2_link_up),\n"
                 "    .cfg_req(cfg_req), .cfg_ack(cfg_ack), .cfg_err(cfg_err), .cfg_write(cfg_write), .cfg_addr(cfg_addr),\n"
                 "    .cfg_wdata(cfg_wdata), .cfg_rdata(cfg_rdata), .test_mode(1'b1), .scan_en(scan_en), .scan_in(scan_in),\n"
                 "    .scan_out(scan_out));\n\n")

    # The functional inputs take new random values on every rising tclk edge, right after the flops
    # sample, because the shift constraints drop their hold check to the flops' data pins. A chain that
    # took one of them in place of its scan input would break.
    bench.append(f"  int unsigned state = 32'd{randomness.randrange(1, 2**32)};\n")
    bench.append("  function automatic int unsigned next_word();\n"
                 "    state ^= state << 13;\n    state ^= state >> 17;\n    state ^= state << 5;\n"
                 "    return state;\n  endfunction\n")
    bench.append("  always @(posedge tclk) if (scan_en) begin\n"
                 "    for (int word = 0; word < 8; word++) tri_data[32 * word +: 32] <= next_word();\n"
                 "    {tri_valid, l2_credit, cfg_req, cfg_write, cfg_addr} <= next_word();\n"
                 "    cfg_wdata <= next_word();\n  end\n\n")
    bench.append("  always #TCLK_HALF tclk = ~tclk;\n\n")

    # Rising edges at the scan flops' clock pins, counted by clock net between falling tclk edges. A clock
    # net that rises to X is counted apart, because its flops may or may not shift.
    bench.append("  int edges = 0;\n  int unknown = 0;\n")
    for net, count in sorted(flops_per_net.items()):
        name = f"dut.{verilog_name(net)}"
        bench.append(f"  always @(posedge {name}) if ({name} === 1'b1) edges += {count}; else unknown += {count};\n")

    # Each chain's data in, its shift count, and what it put out after each shift.
    for chain, members in chains.items():
        data = "".join(randomness.choice("01") for _ in range(shifts + 1))
        bench.append(f"  localparam bit [{shifts}:0] DATA_{chain} = {shifts + 1}'b{data[::-1]};\n")
        bench.append(f"  int shifted_{chain} = 0;\n  bit [{shifts}:0] out_{chain};\n  bit unknown_{chain} = 1'b0;\n"
                     f"  int first_{chain} = 0;\n")
        bench.append(f"  always @(posedge dut.{verilog_name(members[0])}.CLK) if (scan_en) shifted_{chain}++;\n")

    # Shift edges, each tallied at the falling tclk edge after it
    bench.append("\n  int edge_count = 0;\n  int worst_edges = -1;\n  int worst_edge = 0;\n"
                 "  int fewest_edges = SCAN_FLOPS + 1;\n  int fewest_edge = 0;\n  int unknown_edges = 0;\n  int reload_edge = 0;\n"
                 "  bit done;\n")
    bench.append("  task automatic tally();\n"
                 "    edge_count++;\n"
                 "    if (edges > worst_edges) begin\n      worst_edges = edges;\n      worst_edge = edge_count;\n    end\n"
                 "    if (edges < fewest_edges) begin\n      fewest_edges = edges;\n      fewest_edge = edge_count;\n    end\n"
                 "    if (unknown > 0) unknown_edges++;\n"
                 "    edges = 0;\n    unknown = 0;\n"
                 "  endtask\n\n")
    bench.append("  initial begin\n")
    shift = []
    shift.append("    scan_en = 1'b1;\n")
    shift.append("    edges = 0;\n    unknown = 0;\n")
    shift.append("    repeat (OPENING_EDGES) begin\n      @(negedge tclk);\n      tally();\n    end\n\n")

    # One tclk edge with scan_en low reloads the phase logic. It captures in every group and is not a
    # shift edge, so its clocks are left out of the tally. The chains' shift counts start again after it.
    shift.append("    scan_en = 1'b0;\n")
    shift.append("    @(negedge tclk);\n")
    shift.append("    edge_count++;\n    edges = 0;\n    unknown = 0;\n    reload_edge = edge_count;\n")
    shift.append("    scan_en = 1'b1;\n")
    for chain in chains:
        shift.append(f"    shifted_{chain} = 0;\n    scan_in[{chain}] = DATA_{chain}[0];\n")
    shift.append("    do begin\n")
    shift.append("      @(negedge tclk);\n")
    shift.append("      tally();\n")
    # Group g must shift first on the g+1th edge after the reload, so that the group order holds.
    for chain in chains:
        shift.append(f"      if (shifted_{chain} > 0 && first_{chain} == 0) first_{chain} = edge_count - reload_edge;\n")
    for chain in chains:
        shift.append(f"      if (shifted_{chain} > 0 && shifted_{chain} <= SHIFTS) begin\n"
                     f"        out_{chain}[shifted_{chain}] = scan_out[{chain}];\n"
                     f"        if ($isunknown(scan_out[{chain}]) && shifted_{chain} >= {len(chains[chain])}) unknown_{chain} = 1'b1;\n"
                     f"        scan_in[{chain}] = DATA_{chain}[shifted_{chain}];\n      end\n")
    condition = " && ".join(f"shifted_{chain} >= SHIFTS" for chain in chains)
    shift.append(f"      done = {condition};\n")
    shift.append(f"    end while (!done && edge_count < {OPENING_EDGES + 1 + 8 * shifts + 64});\n")
    for chain, members in chains.items():
        length = len(members)
        shift.append(f"    begin\n      int bad = -1;\n"
                     f"      for (int n = {length}; n <= SHIFTS; n++) begin\n"
                     f"        if (out_{chain}[n] !== (DATA_{chain}[n - {length}] ^ 1'b{length % 2}) && bad < 0) bad = n;\n"
                     f"      end\n"
                     f"      if (shifted_{chain} < SHIFTS) $display(\"scan_shift: chain {chain} shifted %0d times in %0d edges\", shifted_{chain}, edge_count);\n"
                     f"      else if (first_{chain} != {groups[chain] + 1}) $display(\"scan_shift: chain {chain} of group {groups[chain]} shifts first on edge %0d after the reload, not {groups[chain] + 1}\", first_{chain});\n"
                     f"      else if (unknown_{chain} || bad >= 0) $display(\"scan_shift: chain {chain} of {length} flops breaks, first wrong bit after shift %0d\", bad);\n"
                     f"      else $display(\"scan_shift: chain {chain} of {length} flops passes\");\n"
                     f"    end\n")
    shift.append("    $display(\"scan_shift: worst edge %0d clocks %0d, fewest edge %0d clocks %0d, %0d edges unknown, "
                 "of %0d scan flops in %0d edges\", worst_edge, worst_edges, fewest_edge, fewest_edges, unknown_edges, "
                 "SCAN_FLOPS, edge_count);\n")
    shift.append("    $finish;\n  end\nendmodule\n")

    # Each start state is set in the phase flops and read back at their output pins before scan_en rises,
    # and all of it before the first tclk edge.
    states = []
    for value in range(2 ** len(phase_flops)):
        bits = format(value, f"0{len(phase_flops)}b")
        lines = ["    // Start state\n"]
        for flop, bit in zip(phase_flops, bits):
            cell = f"dut.{verilog_name(flop['instance'])}"
            pin_value = int(bit) ^ (flop["pin"] == "QN")
            stored = pin_value ^ flop["inverted"]
            lines.append(f"    force {cell}.{flop['data']} = 1'b{stored};\n    force {cell}.{flop['clock']} = 1'b0;\n")
        lines.append("    #100;\n")
        for flop in phase_flops:
            lines.append(f"    force dut.{verilog_name(flop['instance'])}.{flop['clock']} = 1'b1;\n")
        lines.append("    #100;\n")
        for flop in phase_flops:
            cell = f"dut.{verilog_name(flop['instance'])}"
            lines.append(f"    release {cell}.{flop['clock']};\n    release {cell}.{flop['data']};\n")
        lines.append("    #100;\n")
        for flop, bit in zip(phase_flops, bits):
            cell = f"dut.{verilog_name(flop['instance'])}"
            pin_value = int(bit) ^ (flop["pin"] == "QN")
            lines.append(f"    if ({cell}.{flop['pin']} !== 1'b{pin_value}) "
                         f"$display(\"scan_shift: start state not held, {flop['instance']} {flop['pin']} is %b\", "
                         f"{cell}.{flop['pin']});\n")
        lines.append("\n")
        state_work = work / f"start_{bits}"
        state_work.mkdir(exist_ok=True)
        bench_file = state_work / "scan_shift_tb.sv"
        bench_file.write_text("".join(bench + lines + shift))
        states.append((bits, state_work, bench_file))

    results = []
    for bits, state_work, bench_file in states:
        code, output = simulate("scan_shift_tb", [*model_files, bench_file], state_work)
        not_held = re.search(r"^scan_shift: start state not held, (.*)$", output, re.MULTILINE)
        if not_held:
            raise CannotRun(f"start {bits} not held, {not_held.group(1)}, see {state_work / 'sim.log'}")
        chain_lines = re.findall(r"^scan_shift: chain (\d+) (.*)$", output, re.MULTILINE)
        tally = re.search(r"^scan_shift: worst edge (\d+) clocks (\d+), fewest edge (\d+) clocks (\d+), (\d+) edges unknown, "
                          r"of (\d+) scan flops in (\d+) edges", output, re.MULTILINE)
        if tally is None or len(chain_lines) != len(chains):
            raise CannotRun(f"start {bits}: the simulation gave no full result (exit {code}), see {state_work / 'sim.log'}")
        worst, fewest, unknown_edges = int(tally.group(2)), int(tally.group(4)), int(tally.group(5))
        broken = [f"chain {chain} {text}" for chain, text in chain_lines if not text.endswith("passes")]
        share = 100.0 * worst / len(listed)
        passed = code == 0 and not broken and share <= EDGE_LIMIT and fewest > 0 and unknown_edges == 0
        notes = [f"{unknown_edges} edges clock from X"] if unknown_edges else []
        notes += [f"simulator exit {code}"] if code != 0 else []
        print(f"start {short_label}={bits}: worst edge {tally.group(1)} clocks {worst} of {len(listed)} scan flops "
              f"({share:.1f}%), fewest edge {tally.group(3)} clocks {fewest}; {len(chains) - len(broken)} of "
              f"{len(chains)} chains shift end to end{''.join(f', {note}' for note in notes)}", flush=True)
        for line in broken:
            print(f"start {bits}: {line}")
        results.append((passed, worst, fewest, broken))
except CannotRun as error:
    print(f"FAIL scan_shift: cannot run: {error}")
    sys.exit(2)
except Miss as error:
    print(f"FAIL scan_shift: {error}")
    sys.exit(1)

passed = all(result[0] for result in results)
worst = max(result[1] for result in results)
fewest = min(result[2] for result in results)
whole = sum(1 for result in results if not result[3])
fewest_whole = len(chains) - max(len(result[3]) for result in results)
share = 100.0 * worst / len(listed)
used_note = f", {len(used_flops)} of them used spares" if used_flops else ""
print(f"{'PASS' if passed else 'FAIL'} scan_shift: {sum(result[0] for result in results)} of {len(results)} start states of "
      f"{label} pass; tclk edges clock {fewest} to {worst} of {len(listed)} scan flops{used_note} ({share:.1f}% at most, "
      f"limit {EDGE_LIMIT:.0f}%, and none may clock 0); at least {fewest_whole} of {len(chains)} chains shift end to end on their group's edges, all of them "
      f"from {whole} of {len(results)} start states")
sys.exit(0 if passed else 1)
