#!/usr/bin/env python3
"""Writes design.json for a patched copy of the sources: patched_design.py DESIGN_JSON COPY_DIR"""
import json
import sys

design_file, copy_dir = sys.argv[1], sys.argv[2]
design = json.load(open(design_file))
copied = ("rtl/", "model/", "tb/")


def moved(path):
    return f"{copy_dir}/{path}" if path.startswith(copied) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
