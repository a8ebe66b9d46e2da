#!/usr/bin/env python3

# The top's drop reaches each slice at its supply pins, and the slice's own drop comes on top.
import json
import re
import sys

LIMIT_PCT = 3.0


def rail_drops(path):
    with open(path) as handle:
        report = json.load(handle)
    items = report["checks"]["ir"]["items"]
    drops = {}
    for item in items:
        match = re.fullmatch(r"drop/(\w+)", item["name"])
        figure = re.match(r"([0-9.]+) %", item["text"])
        if not match or not figure:
            sys.exit(f"{path}: unreadable ir item {item['name']!r}: {item['text']!r}")
        drops[match.group(1)] = float(figure.group(1))
    if set(drops) != {"VDD", "VSS"}:
        sys.exit(f"{path}: ir items for {sorted(drops)}, not VDD and VSS")
    return drops


top = rail_drops(sys.argv[1])
block = rail_drops(sys.argv[2])
failed = False
for rail in ("VDD", "VSS"):
    total = top[rail] + block[rail]
    verdict = "pass" if total <= LIMIT_PCT else "FAIL"
    failed |= total > LIMIT_PCT
    print(f"ir {rail}: top {top[rail]:.2f}% + slice {block[rail]:.2f}% = {total:.2f}% "
          f"(at most {LIMIT_PCT:.0f}%) {verdict}")
sys.exit(1 if failed else 0)
