#!/usr/bin/env python3
"""Ratio of a flop's clock-to-output delay at one Liberty corner to another, averaged over its tables."""
import argparse
import re
import sys


def braced(text, start):
    depth = 1
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    raise ValueError("unbalanced braces")


def clock_to_output_tables(path, cell, pin, clock):
    text = open(path).read()
    match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
    if not match:
        raise ValueError(f"{path}: cell {cell} not found")
    body = text[match.end():]
    end = re.search(r'\n\s*cell\s*\(', body)
    body = body[:end.start()] if end else body
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)' % re.escape(pin), body)
    if not match:
        raise ValueError(f"{path}: pin {pin} of {cell} not found")
    body = body[match.end():]
    tables = {}
    for timing in re.finditer(r'timing\s*\(\s*\)\s*\{', body):
        block = braced(body, timing.end())
        if not re.search(r'related_pin\s*:\s*"?%s"?' % re.escape(clock), block):
            continue
        for kind in ("cell_rise", "cell_fall"):
            table = re.search(kind + r'\s*\([^)]*\)\s*\{.*?values\s*\((.*?)\)\s*;', block, re.S)
            if table:
                numbers = [float(value) for value in re.findall(r'-?\d+\.?\d*(?:[eE][-+]?\d+)?', table.group(1))]
                tables[kind] = numbers
        if tables:
            break
    if set(tables) != {"cell_rise", "cell_fall"}:
        raise ValueError(f"{path}: no {clock} to {pin} cell_rise and cell_fall tables in {cell}")
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--typical", required=True)
    parser.add_argument("--cell", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--pin", default="QN")
    parser.add_argument("--clock", default="CLK")
    args = parser.parse_args()
    try:
        slow = clock_to_output_tables(args.slow, args.cell, args.pin, args.clock)
        typical = clock_to_output_tables(args.typical, args.cell, args.pin, args.clock)
    except (OSError, ValueError) as error:
        print(f"FAIL flop_ratio: cannot run: {error}", file=sys.stderr)
        return 2
    ratios = []
    for kind in ("cell_rise", "cell_fall"):
        if len(slow[kind]) != len(typical[kind]) or not slow[kind]:
            print(f"FAIL flop_ratio: {kind} tables differ in size", file=sys.stderr)
            return 2
        ratios += [s / t for s, t in zip(slow[kind], typical[kind]) if t > 0]
    print(f"{sum(ratios) / len(ratios):.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
