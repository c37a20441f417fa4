#!/usr/bin/env python3
"""RTL files of a design, or with --defines its defines, from designs/NAME.json.

usage: files.py [--defines] NAME
"""
import json
import pathlib
import sys

args = sys.argv[1:]
defines = args[:1] == ["--defines"]
if defines:
    args = args[1:]
if len(args) != 1:
    sys.exit(__doc__.strip())
level = args[0]
design = pathlib.Path("designs") / f"{level}.json"

if defines:
    # a design without a JSON has no defines
    if design.exists():
        print(" ".join(json.loads(design.read_text()).get("defines", [])))
    sys.exit(0)

if design.exists():
    files = json.loads(design.read_text())["files"]
else:
    package = pathlib.Path("rtl") / f"{level}_pkg.sv"
    others = sorted(str(path) for path in pathlib.Path("rtl").glob("*.sv") if path != package)
    files = ([str(package)] if package.exists() else []) + others

if not files:
    sys.exit(f"files.py: no RTL for {level}")
print(" ".join(files))
