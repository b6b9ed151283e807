#!/usr/bin/env python3
"""Copy of a layout netlist for eqcheck: no physical-only cells, no scan outputs."""
import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("-o", "--output", required=True)
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--remove-cells", default=r"(FILLER|TAPCELL|DECAP)\w*")
args = parser.parse_args()

text = open(args.netlist).read()

# Fillers and taps have no function and no Liberty view
text = re.sub(rf"^\s*{args.remove_cells}\s+\S+\s*\(\s*\);\n", "", text, flags=re.MULTILINE)

# Scan outputs become inner wires, as the reference leaves them out
for port in args.remove_port:
    name = re.escape(port)
    text, count = re.subn(rf"(\(|,)(\s*){name}(\s*)(,|\))",
                          lambda match: match.group(1) if match.group(4) == "," else match.group(4), text, count=1)
    text = re.sub(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?){name};", rf"\1wire\2{port};", text, count=1, flags=re.MULTILINE)

open(args.output, "w").write(text)
