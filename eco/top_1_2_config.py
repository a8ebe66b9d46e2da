#!/usr/bin/env python3
# top_1_2_config.py SOURCE_TOML OUTPUT_TOML
# The top of release 1.2 is the routed top of the release 1.1 ECO, unchanged, around the slice of
# the release 1.2 ECO. Its configuration is that of the release 1.1 ECO with the slice's layout,
# views and sign-off report, the patched RTL and a [frozen] table that allows no change at all.

import re
import sys

HEADER = "# Written by eco/top_1_2_config.py from signoff/fic_top_eco.toml; do not edit."

REPLACE = {
    'design = "design.json"': 'design = "design_1_2.json"',
    'odb = "build/fic_top_eco/9_eco.odb"': 'odb = "build/fic_top_1_2/9_eco.odb"',
    'gds = "build/fic_top_eco/9_eco.gds"': 'gds = "build/fic_top_1_2/9_eco.gds"',
    'gds = "build/fic_top/slice_views/fic_slice.gds"': 'gds = "build/fic_slice_eco/9_eco.gds"',
    'start = "build/fic_top/8_final.odb"': 'start = "build/fic_top_eco/9_eco.odb"',
}

SLICE_LIB = ('lib = { slow = "build/handoff_1_2/slice_views/fic_slice_slow.lib", '
             'fast = "build/handoff_1_2/slice_views/fic_slice_fast.lib", '
             'typical = "build/handoff_1_2/slice_views/fic_slice_typical.lib" }\n'
             'report = "build/signoff/fic_slice_eco/report.json"')


def main():
    source, output = sys.argv[1:3]
    lines = open(source).read().splitlines()
    result = []
    skip_comment = False
    for line in lines:
        if line.startswith("# Written by"):
            result.append(HEADER)
            continue
        if line.startswith("lib = { slow = \"build/handoff/slice_views/"):
            result.append(SLICE_LIB)
            continue
        # the release 1.1 ECO's notes on its fill and rerouted nets describe that ECO alone
        if line.startswith("# ") and ("fill cells" in line or "repeaters and" in line
                                      or "and 7 whose wires" in line or "gap was filled" in line):
            continue
        if line.startswith("# the slice abstract and layout that the top was built with"):
            result.append("# the slice abstract that the top was built with, and the layout, timing views and sign-off")
            result.append("# report of the release 1.2 slice ECO")
            skip_comment = True
            continue
        if skip_comment and line.startswith("#"):
            continue
        skip_comment = False
        for old, new in REPLACE.items():
            if line == old:
                line = new
        match = re.match(r"max = (\d+)$", line)
        if match and result and result[-1].startswith("figure = "):
            line = "max = 0"
        result.append(line)
    text = "\n".join(result) + "\n"
    for old in REPLACE:
        if old in lines:
            continue
        sys.exit(f"top_1_2_config.py: {old!r} not found in {source}")
    open(output, "w").write(text)


if __name__ == "__main__":
    main()
