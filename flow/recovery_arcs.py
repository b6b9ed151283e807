#!/usr/bin/env python3
"""Mark a block timing view's checks on asynchronous reset pins as recovery.

The router's timing-model writer gives every check at an input pin as
setup or hold, also where the pin reaches only the set or clear pins of
registers. A reset pin of a block then looks like a data pin to the top's
timer, which lists it as unconstrained when its bound is a maximum delay
from an unclocked port. This rewrites the checks of the named pins:
setup_rising becomes recovery_rising and hold_rising removal_rising (the
same for falling), so that the pins carry what the block's own timer
checks there. The session that writes the view confirms that each named
pin reaches only asynchronous set or clear pins (flow/timing_view.tcl).

A named pin without a check, or one with a check of any other type, stops
the script with an error.
"""

import argparse
import re
import sys

RENAME = {
    "setup_rising": "recovery_rising",
    "setup_falling": "recovery_falling",
    "hold_rising": "removal_rising",
    "hold_falling": "removal_falling",
}


def block_end(text, start):
    depth = 0
    i = text.index("{", start)
    while i < len(text):
        if text[i] == "{":
            depth += 1
        elif text[i] == "}":
            depth -= 1
            if depth == 0:
                return i + 1
        i += 1
    raise ValueError("unbalanced braces")


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("--pin", dest="pins", action="append", required=True, help="a reset pin of the block; repeat for each")
    ap.add_argument("input")
    ap.add_argument("-o", "--output", required=True)
    args = ap.parse_args()

    text = open(args.input).read()
    out = text
    for name in args.pins:
        m = re.search(r'^\s*pin\("' + re.escape(name) + r'"\)\s*\{', out, re.M)
        if not m:
            sys.exit(f"recovery_arcs: no pin {name}")
        end = block_end(out, m.start())
        body = out[m.start():end]
        types = re.findall(r"timing_type\s*:\s*(\w+)\s*;", body)
        if not types:
            sys.exit(f"recovery_arcs: pin {name} has no check")
        other = sorted(set(t for t in types if t not in RENAME))
        if other:
            sys.exit(f"recovery_arcs: pin {name} has checks of type {', '.join(other)}")
        body = re.sub(r"(timing_type\s*:\s*)(\w+)(\s*;)", lambda t: t.group(1) + RENAME[t.group(2)] + t.group(3), body)
        out = out[:m.start()] + body + out[end:]
        print(f"recovery_arcs: {name}: {len(types)} checks as recovery or removal")
    with open(args.output, "w") as f:
        f.write(out)


if __name__ == "__main__":
    main()
