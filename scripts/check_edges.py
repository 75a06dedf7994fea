#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from netlist_sim import ROOT, CannotRun, netlist_files, rtl_files, simulate

TESTS = ["reset_edge", "status_end"]

parser = argparse.ArgumentParser(description="Directed checks of the gclk reset's first edge and of STATUS across the end of a pass and of BIST.")
parser.add_argument("--netlist", help="simulate this netlist in place of the RTL")
parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "edges"))
args = parser.parse_args()

try:
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if args.netlist:
        netlist = Path(args.netlist)
        if not netlist.exists():
            raise CannotRun(f"{netlist} not found")
        design, files = netlist.name, netlist_files(netlist, work)
    else:
        design, files = "RTL", rtl_files()
    bench = ROOT / "tb" / "knysna_bin_edges_tb.sv"
    if not bench.exists():
        raise CannotRun(f"{bench} not found")
    code, output = simulate("knysna_bin_edges_tb", [*files, bench], work)
    results = {}
    for match in re.finditer(r"^edges: (\S+) (.*)$", output, re.MULTILINE):
        name, text = match.groups()
        verdict = re.match(r"(PASS|FAIL) (.+)", text)
        if name not in TESTS or verdict is None or name in results:
            raise CannotRun(f"unparsed line '{match.group(0)}' in {work / 'sim.log'}")
        results[name] = verdict.groups()
    missing = [name for name in TESTS if name not in results]
    if missing:
        raise CannotRun(f"the simulation of the {design} gave no result for {', '.join(missing)} (exit {code}), see {work / 'sim.log'}")
except CannotRun as error:
    print(f"FAIL edges: cannot run: {error}")
    sys.exit(2)

passed = code == 0
for name in TESTS:
    verdict, text = results[name]
    passed = passed and verdict == "PASS"
    print(f"{verdict} {name}: {design}, {text}")
if code != 0 and all(results[name][0] == "PASS" for name in TESTS):
    print(f"FAIL edges: {design}, both tests pass but the simulator exited {code}, see {work / 'sim.log'}")
sys.exit(0 if passed else 1)
