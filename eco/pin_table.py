#!/usr/bin/env python3
"""Table of slice input transitions before and after the ECO, from eco/pin_slews.tcl logs."""
import sys

folder = sys.argv[1]
values = {}
ports = {}
for run in ("before", "after"):
    for corner in ("slow", "fast"):
        found = 0
        with open(f"{folder}/{run}_{corner}.log") as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["pin"]:
                    values[(fields[1], run, corner)] = float(fields[3])
                    ports[fields[1]] = fields[2]
                    found += 1
        if found == 0:
            sys.exit(f"{folder}/{run}_{corner}.log: no pin lines")

pins = sorted(ports, key=lambda pin: -values[(pin, "before", "slow")])
print(f"{'pin':28} {'slice port':28} {'SS before':>9} {'SS after':>9} {'FF before':>9} {'FF after':>9}")
for pin in pins:
    row = [values[(pin, run, corner)] for corner in ("slow", "fast") for run in ("before", "after")]
    print(f"{pin:28} {ports[pin]:28} " + " ".join(f"{value:9.1f}" for value in row))
worst = max(values[(pin, "after", corner)] for pin in pins for corner in ("slow", "fast"))
print(f"{len(pins)} pins, worst after the ECO {worst:.1f} ps")
