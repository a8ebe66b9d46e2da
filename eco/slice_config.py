#!/usr/bin/env python3
"""Write the sign-off configuration of the slice's ECO from the released slice's, or check that
the committed one is what this script writes.

The ECO is judged on the released configuration with the files of release 1.2, a [frozen] table
against the released routed database, and goals on the cells and nets that it touched."""
import argparse
import difflib
import re
import sys

HEADER = """# Written by eco/slice_config.py from signoff/fic_slice.toml and the ECO's reports; do not edit.
"""

DESIGN = 'design = "designs/fic_slice_1_2.json"\n'

FILES = """[files]
synth = "build/fic_slice_1_2/1_synth.v"
odb = "build/fic_slice_eco/9_eco.odb"
gds = "build/fic_slice_eco/9_eco.gds"
"""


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


def lines_of(path, header=False):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    return lines[1:] if header else lines


def write(released, reports, start_def, final_def):
    with open(released) as handle:
        text = handle.read()

    design = re.search(r"^design = .*\n", text, re.MULTILINE)
    files = re.search(r"^\[files\]\n(?:[^\[\n].*\n)+", text, re.MULTILINE)
    if not design or not files:
        sys.exit(f"{released}: no design line or [files] table")
    text = text[:design.start()] + DESIGN + text[design.end():files.start()] + FILES + text[files.end():]

    gates = lines_of(f"{reports}/eco_plan.txt", header=True)
    with open(f"{reports}/eco_rerouted.txt") as handle:
        planned = {line.strip() for line in handle if line.strip()}
    before = routed_nets(start_def)
    after = routed_nets(final_def)
    changed = {name for name in after if before.get(name) != after[name]}
    besides = sorted(changed - planned)
    missing = sorted(planned - changed)
    if missing:
        sys.exit(f"{final_def}: nets that the ECO routed again are unchanged: {', '.join(missing)}")
    gave_way = lines_of(f"{reports}/eco_fill_gave_way.txt")
    added_fill = lines_of(f"{reports}/eco_fill_added.txt")

    # Sign-off's frozen check does not count fill, so the fill that gave way needs no exception.
    lines = [HEADER, text.rstrip() + "\n", "\n",
             f"# {len(gave_way)} fill cells gave way where the {len(gates)} gates went, and the gaps beside them\n",
             f"# took {len(added_fill)} new ones (reports/eco_fill_gave_way.txt and eco_fill_added.txt of the ECO)\n",
             "[frozen]\n",
             'start = "build/fic_slice/8_final.odb"\n',
             'keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]\n',
             'reason = "release 1.2 gates the registered link beats with bist_en, a change of function, so the logic differs"\n']
    lines.append(f"\n# {len(gates)} gates; {len(changed)} nets routed again, the {len(planned)} of the ECO "
                 f"and {len(besides)} whose\n# wires the router rewrote besides: "
                 f"{', '.join(besides) if besides else 'none'}\n")
    lines.append(f'[[goal]]\nfigure = "cells_added"\nmax = {len(gates)}\n\n')
    lines.append(f'[[goal]]\nfigure = "nets_rerouted"\nmax = {len(changed)}\n')
    return "".join(lines)


parser = argparse.ArgumentParser()
parser.add_argument("--check", action="store_true", help="fail unless OUTPUT equals what would be written")
parser.add_argument("--released", default="signoff/fic_slice.toml")
parser.add_argument("--reports", default="build/fic_slice_eco/reports")
parser.add_argument("--start-def", default="build/fic_slice/8_final.def")
parser.add_argument("--final-def", default="build/fic_slice_eco/9_eco.def")
parser.add_argument("output")
arguments = parser.parse_args()

text = write(arguments.released, arguments.reports, arguments.start_def, arguments.final_def)

if not arguments.check:
    with open(arguments.output, "w") as handle:
        handle.write(text)
    sys.exit(0)

with open(arguments.output) as handle:
    committed = handle.read()
if committed != text:
    sys.stdout.writelines(difflib.unified_diff(committed.splitlines(True), text.splitlines(True),
                                               arguments.output, "written from this ECO"))
    sys.exit(f"{arguments.output} does not describe this ECO; run python3 eco/slice_config.py {arguments.output}")
print(f"{arguments.output} describes this ECO")
