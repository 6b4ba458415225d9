#!/usr/bin/env python3
# usage: source_paths.py COPY
# Gives the patched copy a file list for synthesis and a design.json whose paths name the copy,
# since both are read from the project's root.
import json
import sys
from pathlib import Path

copy = Path(sys.argv[1])
prefix = f"{copy.as_posix()}/"

files = []
for line in (copy / "rtl" / "files.f").read_text().splitlines():
    entry = line.split("//")[0].strip()
    if entry and not entry.startswith("+"):
        files.append(prefix + entry)
(copy / "files.f").write_text("\n".join(files) + "\n")

design = json.loads((copy / "design.json").read_text())
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
for key in ("spec", "model"):
    design[key] = prefix + design[key]
(copy / "design.json").write_text(json.dumps(design, indent=2) + "\n")
