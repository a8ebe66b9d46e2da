#!/usr/bin/env python3
"""Write the design file of release 1.2 of the slice from the released one, or check that the
committed one is what this script writes. Every RTL file, the bench's included, is taken from
the patched copy of the RTL that make rtl-1-2 builds."""
import argparse
import difflib
import json
import sys

PATCHED = "build/rtl_1_2/"


def patched(entries):
    return [PATCHED + entry if entry.startswith("rtl/") else entry for entry in entries]


parser = argparse.ArgumentParser()
parser.add_argument("--check", action="store_true", help="fail unless OUTPUT equals what would be written")
parser.add_argument("released")
parser.add_argument("output")
arguments = parser.parse_args()

with open(arguments.released) as handle:
    design = json.load(handle)
design["files"] = patched(design["files"])
design["bench"]["files"] = patched(design["bench"]["files"])
text = json.dumps(design, indent=2) + "\n"

if not arguments.check:
    with open(arguments.output, "w") as handle:
        handle.write(text)
    sys.exit(0)

with open(arguments.output) as handle:
    committed = handle.read()
if committed != text:
    sys.stdout.writelines(difflib.unified_diff(committed.splitlines(True), text.splitlines(True),
                                               arguments.output, f"written from {arguments.released}"))
    sys.exit(f"{arguments.output} differs from {arguments.released}; run python3 eco/slice_design.py "
             f"{arguments.released} {arguments.output}")
print(f"{arguments.output} follows {arguments.released}")
