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

A view is written in one mode. With --join VIEW and --join-clock PIN, the
checks that a second view, written in another mode, has on each named pin
against the clock pin PIN are added to the first view's pin, with the
table templates that they use (renamed, so that none clashes), and marked
as recovery or removal in the same way. The block's scan-shift clock is
such a pin: in the shift mode the reset synchronizers run on it, and the
functional view has no check against it.

A named pin without a check, one with a check of any other type, a joined
pin without a check against the join clock, a join clock that the first
view lacks, or a first view that already has checks against it, stops the
script with an error.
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
JOINED_PREFIX = "joined_"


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


def find_block(text, head, what):
    m = re.search(r"^[ \t]*" + head + r"\s*\{", text, re.M)
    if not m:
        sys.exit(f"recovery_arcs: no {what}")
    return m.start(), block_end(text, m.start())


def pin_block(text, name, view):
    return find_block(text, r'pin\("' + re.escape(name) + r'"\)', f"pin {name} in {view}")


def timing_groups(body):
    """Each timing() group of a pin body: (start, end, related pin, type)."""
    groups = []
    for m in re.finditer(r"^[ \t]*timing\(\)\s*\{", body, re.M):
        end = block_end(body, m.start())
        group = body[m.start():end]
        related = re.search(r'related_pin\s*:\s*"([^"]+)"\s*;', group)
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        groups.append((m.start(), end, related.group(1) if related else None, kind.group(1) if kind else None))
    return groups


def relabel(text):
    return re.sub(r"(timing_type\s*:\s*)(\w+)(\s*;)", lambda t: t.group(1) + RENAME[t.group(2)] + t.group(3), text)


def check_types(name, types):
    if not types:
        sys.exit(f"recovery_arcs: pin {name} has no check")
    other = sorted(set(t for t in types if t not in RENAME))
    if other:
        sys.exit(f"recovery_arcs: pin {name} has checks of type {', '.join(other)}")


def joined_groups(join_text, name, clock, join_view):
    """The join view's checks on pin NAME against CLOCK, with their templates."""
    start, end = pin_block(join_text, name, join_view)
    body = join_text[start:end]
    picked = [body[s:e] for s, e, related, _ in timing_groups(body) if related == clock]
    if not picked:
        sys.exit(f"recovery_arcs: pin {name} has no check against {clock} in {join_view}")
    check_types(name, [re.search(r"timing_type\s*:\s*(\w+)\s*;", g).group(1) for g in picked])
    templates = set()
    for group in picked:
        templates.update(re.findall(r"_constraint\((\w+)\)", group))
    renamed = []
    for group in picked:
        renamed.append(re.sub(r"(_constraint\()(\w+)(\))", lambda t: t.group(1) + JOINED_PREFIX + t.group(2) + t.group(3), group))
    return renamed, templates


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("--pin", dest="pins", action="append", required=True, help="a reset pin of the block; repeat for each")
    ap.add_argument("--join", help="a view of the block written in another mode")
    ap.add_argument("--join-clock", help="the clock pin whose checks are taken from the joined view")
    ap.add_argument("input")
    ap.add_argument("-o", "--output", required=True)
    args = ap.parse_args()
    if bool(args.join) != bool(args.join_clock):
        sys.exit("recovery_arcs: --join and --join-clock go together")

    out = open(args.input).read()
    join_text = open(args.join).read() if args.join else None
    if args.join:
        # The join clock is a clock pin in the joined view; it becomes one
        # in the first view too, where its mode holds it still.
        cstart, cend = pin_block(out, args.join_clock, args.input)
        jstart, jend = pin_block(join_text, args.join_clock, args.join)
        if not re.search(r"^\s*clock\s*:\s*true\s*;", join_text[jstart:jend], re.M):
            sys.exit(f"recovery_arcs: {args.join_clock} is no clock pin in {args.join}")
        clock_body = out[cstart:cend]
        if not re.search(r"^\s*clock\s*:\s*true\s*;", clock_body, re.M):
            clock_body = re.sub(r"^([ \t]*)(direction\s*:\s*input\s*;\n)", r"\1\2\1clock : true;\n", clock_body, count=1, flags=re.M)
            if "clock : true;" not in clock_body:
                sys.exit(f"recovery_arcs: {args.join_clock} in {args.input} is no input pin")
            out = out[:cstart] + clock_body + out[cend:]

    templates = set()
    for name in args.pins:
        start, end = pin_block(out, name, args.input)
        body = out[start:end]
        groups = timing_groups(body)
        check_types(name, [kind for *_, kind in groups])
        added = []
        if args.join:
            if any(related == args.join_clock for _, _, related, _ in groups):
                sys.exit(f"recovery_arcs: pin {name} already has a check against {args.join_clock} in {args.input}")
            added, used = joined_groups(join_text, name, args.join_clock, args.join)
            templates |= used
            # Into the pin, after its last group, with the group's indent
            last = body.rindex("\n", 0, body.rindex("}")) + 1
            indent = re.match(r"[ \t]*", body[groups[-1][0]:]).group(0)
            body = body[:last] + "".join(indent + g.lstrip() + "\n" for g in added) + body[last:]
        body = relabel(body)
        out = out[:start] + body + out[end:]
        print(f"recovery_arcs: {name}: {len(groups)} checks as recovery or removal"
              + (f", {len(added)} joined against {args.join_clock}" if args.join else ""))

    if templates:
        defs = []
        for template in sorted(templates):
            start, end = find_block(join_text, r"lu_table_template\(" + re.escape(template) + r"\)",
                                    f"template {template} in {args.join}")
            block = join_text[start:end]
            defs.append(block.replace(f"lu_table_template({template})", f"lu_table_template({JOINED_PREFIX}{template})", 1))
        if re.search(r"lu_table_template\(" + JOINED_PREFIX, out):
            sys.exit(f"recovery_arcs: {args.input} already has templates named {JOINED_PREFIX}*")
        # After the first view's own templates
        first = [m for m in re.finditer(r"^[ \t]*lu_table_template\(\w+\)\s*\{", out, re.M)]
        if not first:
            sys.exit(f"recovery_arcs: no table template in {args.input}")
        at = block_end(out, first[-1].start())
        out = out[:at] + "\n" + "\n".join(defs) + out[at:]

    with open(args.output, "w") as f:
        f.write(out)


if __name__ == "__main__":
    main()
