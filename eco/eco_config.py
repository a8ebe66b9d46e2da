#!/usr/bin/env python3
"""Write the ECO's sign-off configuration from the released top's, or check that the committed
one is what this script writes.

The ECO is judged on the released top's configuration with its own files, the slice views that
carry the clock transition, a [frozen] table against the released routed database, and goals on
the cells and nets that the plan touches."""
import argparse
import difflib
import re
import sys

HEADER = """# Written by eco/eco_config.py from signoff/fic_top.toml and the ECO's reports; do not edit.
"""

FILES = """[files]
synth = "build/fic_top/1_synth.v"
odb = "build/fic_top_eco/9_eco.odb"
gds = "build/fic_top_eco/9_eco.gds"
"""

SLICE_VIEWS = "build/handoff/slice_views"


def gave_way(path):
    cells = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5 or not fields[1].startswith("FILLER"):
                sys.exit(f"{path}: unreadable line {line.rstrip()!r}")
            cells.append(fields[0])
    return sorted(cells)


def routed_nets(path):
    """Routing of every net in a DEF, as the set of its wire and via statements."""
    nets = {}
    name = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                nets[name] = set()
                continue
            text = re.sub(r"^(\+ ROUTED|\+ FIXED|NEW)\s+", "", text).rstrip(" ;")
            if re.match(r"^M\d|^V\d", text):
                nets[name].add(text)
    return nets


def count_lines(path, header=False):
    with open(path) as handle:
        lines = [line for line in handle if line.strip()]
    return len(lines) - (1 if header else 0)


def write(released, plan, rerouted, fill, added_fill, start_def, final_def):
    with open(released) as handle:
        text = handle.read()

    files = re.search(r"^\[files\]\n(?:[^\[\n].*\n)+", text, re.MULTILINE)
    if not files:
        sys.exit(f"{released}: no [files] table")
    text = text[:files.start()] + FILES + text[files.end():]

    views = "build/fic_top/slice_views/fic_slice_"
    if text.count(views) != 3:
        sys.exit(f"{released}: expected the three slice timing views under {views}")
    text = text.replace(views, f"{SLICE_VIEWS}/fic_slice_")
    text = text.replace(
        "# the slice views and layout that the top was built with, copied by make top-slice-views",
        "# the slice abstract and layout that the top was built with, and the timing views written with\n"
        "# the clock transition that the top delivers, by make handoff-slice-views")

    repeaters = count_lines(plan, header=True)
    with open(rerouted) as handle:
        planned = {line.strip() for line in handle if line.strip()}
    before = routed_nets(start_def)
    after = routed_nets(final_def)
    changed = {name for name in after if before.get(name) != after[name]}
    besides = sorted(changed - planned)
    missing = sorted(planned - changed)
    if missing:
        sys.exit(f"{final_def}: nets that the ECO routed again are unchanged: {', '.join(missing)}")
    nets = len(changed)
    cells = gave_way(fill)
    # Sign-off's frozen check does not count fill, so the fill that gave way needs no exception;
    # its count is given here and the cells are listed in the ECO's report.
    lines = [HEADER, text.rstrip() + "\n", "\n",
             f"# {len(cells)} fill cells gave way in the gaps that the {repeaters} repeaters went into, and each\n",
             "# gap was filled again around its repeater (reports/eco_fill_gave_way.txt of the ECO)\n",
             "[frozen]\n",
             'start = "build/fic_top/8_final.odb"\n',
             'keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]\n']
    lines.append(f"\n# {repeaters} repeaters and {added_fill} new fill cells; {nets} nets routed again, the "
                 f"{len(planned)} of the ECO\n# and {len(besides)} whose wires the router rewrote besides: "
                 f"{', '.join(besides) if besides else 'none'}\n")
    lines.append(f'[[goal]]\nfigure = "cells_added"\nmax = {repeaters}\n\n')
    lines.append(f'[[goal]]\nfigure = "nets_rerouted"\nmax = {nets}\n')
    return "".join(lines)


parser = argparse.ArgumentParser()
parser.add_argument("--check", action="store_true", help="fail unless OUTPUT equals what would be written")
parser.add_argument("--released", default="signoff/fic_top.toml")
parser.add_argument("--reports", default="build/fic_top_eco/reports")
parser.add_argument("--start-def", default="build/fic_top/8_final.def")
parser.add_argument("--final-def", default="build/fic_top_eco/9_eco.def")
parser.add_argument("output")
arguments = parser.parse_args()

reports = arguments.reports
with open(f"{reports}/eco_fill_added.txt") as handle:
    added_fill = len([line for line in handle if line.strip()])
text = write(arguments.released, f"{reports}/eco_plan.txt", f"{reports}/eco_rerouted.txt",
             f"{reports}/eco_fill_gave_way.txt", added_fill, arguments.start_def, arguments.final_def)

if not arguments.check:
    with open(arguments.output, "w") as handle:
        handle.write(text)
    sys.exit(0)

with open(arguments.output) as handle:
    committed = handle.read()
if committed != text:
    sys.stdout.writelines(difflib.unified_diff(committed.splitlines(True), text.splitlines(True),
                                               arguments.output, "written from this ECO"))
    sys.exit(f"{arguments.output} does not describe this ECO; run python3 eco/eco_config.py {arguments.output}")
print(f"{arguments.output} describes this ECO")
