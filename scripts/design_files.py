#!/usr/bin/env python3
# design_files.py files|macros DESIGN_JSON SIGNOFF_TOML
# Macro models are left out of the file list, because synthesis reads the macros as black boxes.
# Until the design file exists, every rtl/*.sv is taken.

import glob
import json
import os
import sys
import tomllib


def macros(config_path):
    if not os.path.exists(config_path):
        return []
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    return config.get("macro", [])


def main():
    what, design_path, config_path = sys.argv[1:4]
    entries = macros(config_path)
    if what == "macros":
        print(" ".join(entry["name"] for entry in entries if "lef" not in entry))
        return
    models = {model for entry in entries for model in entry.get("model", [])}
    if os.path.exists(design_path):
        with open(design_path) as handle:
            files = json.load(handle)["files"]
    else:
        files = sorted(glob.glob("rtl/*.sv"))
    print(" ".join(name for name in files if name not in models))


if __name__ == "__main__":
    main()
