#!/usr/bin/env python3
"""Sort the failing endpoints that grade_paths.tcl lists into classes by cause.

usage: grade_classes.py TABLE... (each a grade_paths.tcl output, named LEVEL_MODE.tsv)

Prints one row per level, mode and class: endpoints, worst slack, cell levels and
half-perimeter wire of the worst path, and its start and end. A row that matches no
rule fails the script, so that no endpoint goes uncounted.
"""
import csv
import re
import sys
from collections import defaultdict

def is_port(name):
    return "/" not in name


def slice_pin(name):
    return re.match(r"u_slice\d/[^/]+$", name) is not None


def in_slice(name):
    return re.match(r"u_slice\d/.+/", name) is not None


def inner(name):
    return re.sub(r"^u_slice\d/", "", name)


# first match wins; startpoint and endpoint as the tool names them, without escapes
RULES = [
    ("reset distribution", lambda s, e: re.search(r"(^|\.)(local_rst_n|rst_sync|u_reset)", inner(s))),
    ("macro read data to first register", lambda s, e: re.search(r"u_macro/(CLK|clk)$", s)),
    ("BIST paths into the macros", lambda s, e: re.search(r"u_macro/", e) and re.search(r"mbist|u_bist|bist_", s)),
    ("other macro inputs", lambda s, e: re.search(r"u_macro/", e)),
    ("register and port paths", lambda s, e: is_port(s) or is_port(e)),
    ("crossings between top and slices", lambda s, e: slice_pin(s) or slice_pin(e) or in_slice(s) != in_slice(e)),
    ("register and port paths", lambda s, e: re.search(r"u_regs\.", inner(e)) or re.search(r"u_regs\.", inner(s))),
    ("per-source update and forwarding", lambda s, e: re.search(r"u_source_(check|update)", e)),
    ("slice counter update", lambda s, e: re.search(r"u_counters\.", e)),
    ("CRC and framing", lambda s, e: re.search(r"u_rx\.", e)),
    ("descriptor queues and merges", lambda s, e: re.search(r"u_(queue|merge|buffer)\.|g_buffer", e)),
    ("streaks and spray mask", lambda s, e: re.search(r"u_streak\.", e)),
    ("BIST control", lambda s, e: re.search(r"mbist|u_bist", e)),
]


def classify(start, end):
    for name, rule in RULES:
        if rule(start, end):
            return name
    raise SystemExit(f"grade_classes: no class for {start} -> {end}")


def wire(row):
    length = float(row["hpwl_um"])
    return "wire not read" if length < 0 else f"{length:.0f} um of net half-perimeters"


def main(tables):
    if not tables:
        raise SystemExit(__doc__)
    for table in tables:
        level_mode = table.rsplit("/", 1)[-1].removesuffix(".tsv")
        with open(table) as handle:
            lines = [line for line in handle if not line.startswith("#")]
            handle.seek(0)
            heading = handle.readline().strip()
        rows = list(csv.DictReader(lines, delimiter="\t"))
        print(f"{level_mode}: {heading.lstrip('# ')}")
        classes = defaultdict(list)
        for row in rows:
            start = row["startpoint"].replace("\\", "")
            end = row["endpoint"].replace("\\", "")
            classes[classify(start, end)].append(row)
        total = 0
        for name, members in sorted(classes.items(), key=lambda item: min(float(r["slack_ps"]) for r in item[1])):
            worst = min(members, key=lambda r: float(r["slack_ps"]))
            levels = [int(r["cell_levels"]) for r in members]
            total += len(members)
            print(f"  {name:36s} {len(members):5d} endpoints  worst {float(worst['slack_ps']):7.1f} ps  "
                  f"levels {min(levels)}-{max(levels)} (worst path {worst['cell_levels']}, {wire(worst)})  "
                  f"{worst['startpoint']} -> {worst['endpoint']}")
        print(f"  {'total':36s} {total:5d} endpoints")


if __name__ == "__main__":
    main(sys.argv[1:])
