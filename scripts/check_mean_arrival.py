#!/usr/bin/env python3
"""Mean gclk arrival at the flops against the figures that the integration notes publish."""

import argparse
import json
import sys

# Integration notes, Clocks and resets: the neighbours balance their roots to these.
PUBLISHED_PS = {"SS": 260.4, "FF": 157.9}
WITHIN_PS = 5.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="clocks.json of the clock and slack report")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        records = report["insertion"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL mean_arrival: cannot run: {args.report}: {error}")
        return 2

    failed = []
    parts = []
    for corner, published in PUBLISHED_PS.items():
        found = [r for r in records
                 if r.get("corner") == corner and r.get("mode") == "func" and r.get("clock") == "gclk"
                 and r.get("sinks") == "flops"]
        if len(found) != 1 or "mean_ps" not in found[0] or not found[0].get("count"):
            print(f"FAIL mean_arrival: cannot run: {args.report} has no gclk flop arrival in func at {corner}")
            return 2
        mean = found[0]["mean_ps"]
        offset = mean - published
        parts.append(f"{corner} {mean:.1f} ps over {found[0]['count']} flops ({offset:+.1f} from {published})")
        if abs(offset) > WITHIN_PS:
            failed.append(corner)

    figure = ", ".join(parts) + f"; within {WITHIN_PS:.0f} ps"
    if failed:
        print(f"FAIL mean_arrival: {figure}; off at {' and '.join(failed)}")
        return 1
    print(f"PASS mean_arrival: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
