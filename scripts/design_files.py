#!/usr/bin/env python3
"""Print the RTL files of a level, from its design description or rtl/."""
import json
import pathlib
import sys

name = sys.argv[1]
description = pathlib.Path("designs") / f"{name}.json"
if description.is_file():
    files = json.loads(description.read_text())["files"]
else:
    package = pathlib.Path("rtl/tofd_pkg.sv")
    files = [str(package)] + sorted(str(path) for path in pathlib.Path("rtl").glob("*.sv") if path != package)
print(" ".join(files))
