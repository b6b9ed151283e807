#!/usr/bin/env python3
"""Scan chains of a netlist, traced in its structure and judged from a shift simulation."""
import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from cell_models import kit_modules  # noqa: E402

REPEATERS = ("BUF", "HB", "INV", "CKINV")
INVERTERS = ("INV", "CKINV")
SCAN_FLOPS = ("SDFH", "SDFL")
FALLING_EDGE_FLOP = "SDFL"
PATTERN_CYCLES = 256

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\[\d+(?::\d+)?\]|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|\d+|[(){},;.=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.width = {}
        self.instances = []
        self.alias = {}

    def bits(self, name):
        """The bits of a whole net or port, most significant first."""
        if name not in self.width:
            return [name]
        high, low = self.width[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


def plain(name):
    return name[1:] if name.startswith("\\") else name


def expression(module, tokens):
    """The bits of one connection expression, most significant first."""
    if tokens[0] == "{":
        found = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                found += expression(module, part)
                part = []
                continue
            depth += token == "{"
            depth -= token == "}"
            part.append(token)
        if part:
            found += expression(module, part)
        return found
    if re.match(r"\d+'", tokens[0]):
        return [f"const:{tokens[0]}"]
    name = plain(tokens[0])
    if len(tokens) > 1 and tokens[1].startswith("["):
        select = tokens[1][1:-1]
        if ":" in select:
            high, low = (int(value) for value in select.split(":"))
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [f"{name}[{select}]"]
    return module.bits(name)


def read_netlists(paths):
    modules = {}
    for path in paths:
        tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S))
        position = 0
        module = None
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = Module(plain(tokens[position + 1]))
                position += 2
                if tokens[position] == "(":
                    position = tokens.index(")", position) + 1
                position += 1
            elif token == "endmodule":
                modules[module.name] = module
                module = None
                position += 1
            elif module is None:
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                words = tokens[position + 1:end]
                width = None
                if words and words[0].startswith("["):
                    high, low = (int(value) for value in words[0][1:-1].split(":"))
                    width = (high, low)
                    words = words[1:]
                for word in words:
                    if word == ",":
                        continue
                    name = plain(word)
                    if width:
                        module.width[name] = width
                    if token != "wire":
                        module.direction[name] = token
                position = end + 1
            elif token == "assign":
                end = tokens.index(";", position)
                equals = tokens.index("=", position)
                left = expression(module, tokens[position + 1:equals])
                right = expression(module, tokens[equals + 1:end])
                for target, source in zip(left, right):
                    module.alias[target] = source
                position = end + 1
            else:
                end = tokens.index(";", position)
                words = tokens[position:end]
                master, name = words[0], plain(words[1])
                pins = {}
                index = 3
                while index < len(words) - 1:
                    if words[index] == ".":
                        pin = words[index + 1]
                        depth = 0
                        start = index + 3
                        cursor = start
                        while True:
                            depth += words[cursor] in "({"
                            depth -= words[cursor] in ")}"
                            if depth < 0:
                                break
                            cursor += 1
                        if cursor > start:
                            pins[pin] = expression(module, words[start:cursor])
                        index = cursor + 1
                    else:
                        index += 1
                module.instances.append((master, name, pins))
                position = end + 1
    return modules


class Design:
    def __init__(self, modules, kit):
        self.modules = modules
        self.kit = kit
        self.loads = {}
        self.drivers = {}
        self.outputs = {}
        self.by_name = {}
        for module in modules.values():
            loads = {}
            drivers = {}
            for master, name, pins in module.instances:
                for pin, bits in pins.items():
                    directions = self.pin_directions(master, pin, len(bits))
                    for bit, (pin_bit, direction) in zip(bits, directions):
                        net = module.find(bit)
                        if direction != "output":
                            loads.setdefault(net, []).append((master, name, pin_bit))
                        else:
                            drivers[net] = (master, name)
            self.loads[module.name] = loads
            self.drivers[module.name] = drivers
            self.outputs[module.name] = {}
            for port, direction in module.direction.items():
                if direction == "output":
                    for bit in module.bits(port):
                        self.outputs[module.name].setdefault(module.find(bit), []).append(bit)

    def cell_ports(self, master):
        """Pin directions of a kit cell; a macro's pins all count as loads,
        since no chain passes through one."""
        base = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", master)
        if base not in self.kit:
            if "_ASAP7_75t_" in master:
                sys.exit(f"scan_chains: no ports known for {master}")
            return {}
        return dict(self.kit[base][0])

    def pin_directions(self, master, pin, count):
        """(pin bit, direction) for each bit of a connection, most significant first."""
        if master in self.modules:
            module = self.modules[master]
            return [(bit, module.direction.get(pin, "input")) for bit in module.bits(pin)][:count]
        return [(pin, self.cell_ports(master).get(pin, "input"))]

    def instance(self, module, name):
        if module not in self.by_name:
            self.by_name[module] = {entry[1]: (entry[0], entry[2]) for entry in self.modules[module].instances}
        if name not in self.by_name[module]:
            sys.exit(f"scan_chains: no instance {name} in {module}")
        return self.by_name[module][name]

    def falling_edge(self, module, master, pins):
        """Whether a scan flop takes the falling edge of its clock: a
        falling-edge cell, or a rising-edge one behind an odd number of
        inverters up to the first cell that is no repeater."""
        falling = master.startswith(FALLING_EDGE_FLOP)
        net = self.modules[module].find(pins["CLK"][0]) if "CLK" in pins else None
        for _ in range(256):
            driver = self.drivers[module].get(net)
            if driver is None or not driver[0].startswith(REPEATERS):
                return falling
            falling ^= driver[0].startswith(INVERTERS)
            _, driver_pins = self.instance(module, driver[1])
            if "A" not in driver_pins:
                return falling
            net = self.modules[module].find(driver_pins["A"][0])
        sys.exit(f"scan_chains: the clock of a flop in {module} loops through repeaters")

    def next_stops(self, module, net):
        """Where the scan path goes from a net: (kind, detail, inversion)."""
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversion = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.outputs[module].get(current, []):
                if port.startswith("scan_out["):
                    stops.append(("port", port, inversion))
            for master, name, pin in self.loads[module].get(current, []):
                if master in self.modules:
                    if pin.startswith("scan_in["):
                        stops.append(("block", (master, name, pin), inversion))
                elif master.startswith(SCAN_FLOPS) and pin == "SI":
                    stops.append(("flop", name, inversion))
                elif master.startswith(REPEATERS) and pin == "A":
                    _, pins = self.instance(module, name)
                    output = self.modules[module].find(pins["Y"][0])
                    pending.append((output, inversion ^ master.startswith(INVERTERS)))
        return stops

    def trace(self, top, chain):
        """Flops, shift length and polarity of the chain from scan_in[chain] to
        scan_out[chain], through buffers, inverters, scan flops (SI in, QN out)
        and the ports of hardened blocks. A falling-edge flop right behind a
        rising-edge one (or the scan input) takes its bit in the same cycle,
        so it adds no shift cycle; one behind another falling-edge flop does."""
        stack = []
        module = top
        net = self.modules[top].find(f"scan_in[{chain}]")
        flops = 0
        length = 0
        after_falling = False
        inversion = 0
        visited = set()
        while True:
            stops = self.next_stops(module, net)
            if len(stops) != 1:
                where = "/".join([name for _, name in stack] + [net])
                reason = "a dead end" if not stops else f"a fork into {len(stops)} paths"
                return None, f"chain {chain}: {reason} at {where} after {flops} flops"
            kind, detail, parity = stops[0]
            inversion ^= parity
            if kind == "flop":
                key = (tuple(name for _, name in stack), detail)
                if key in visited:
                    return None, f"chain {chain}: loops back to {detail}"
                visited.add(key)
                flops += 1
                inversion ^= 1
                master, pins = self.instance(module, detail)
                falling = self.falling_edge(module, master, pins)
                length += 0 if falling and not after_falling else 1
                after_falling = falling
                if "QN" not in pins:
                    return None, f"chain {chain}: {detail} drives nothing"
                net = self.modules[module].find(pins["QN"][0])
            elif kind == "block":
                master, name, pin = detail
                stack.append((module, name))
                module = master
                net = self.modules[module].find(pin)
            elif stack:
                parent, name = stack.pop()
                master, pins = self.instance(parent, name)
                port = re.match(r"(.*?)(?:\[(\d+)\])?$", detail)
                bits = self.modules[master].bits(port.group(1))
                bit = pins[port.group(1)][bits.index(detail)]
                module = parent
                net = self.modules[module].find(bit)
            elif detail == f"scan_out[{chain}]":
                return {"flops": flops, "length": length, "inverting": bool(inversion)}, None
            else:
                return None, f"chain {chain}: ends on {detail}, not scan_out[{chain}]"


def trace(args):
    for path in args.netlist + args.kit:
        if not pathlib.Path(path).is_file():
            sys.exit(f"scan_chains: missing {path}")
    design = Design(read_netlists(args.netlist), kit_modules(args.kit))
    if args.top not in design.modules:
        sys.exit(f"scan_chains: no module {args.top} in the netlists")
    chains = {}
    failures = []
    for chain in range(args.chains):
        found, failure = design.trace(args.top, chain)
        if failure:
            failures.append(failure)
        else:
            chains[chain] = found
            polarity = "inverting" if found["inverting"] else "true"
            print(f"scan_chains: {args.top} chain {chain}: {found['flops']} flops, "
                  f"{found['length']} shift cycles, {polarity}")
    for failure in failures:
        print(f"FAIL {args.top} {failure}")
    if failures:
        sys.exit(1)
    cycles = max(found["length"] for found in chains.values()) + PATTERN_CYCLES
    args.output.write_text(json.dumps({"top": args.top, "cycles": cycles, "chains": chains}, indent=1) + "\n")
    print(f"scan_chains: {args.top} needs {cycles} shift cycles")


def judge(args):
    for path in (args.expected, args.log):
        if not path.is_file():
            sys.exit(f"scan_chains: missing {path}")
    expected = json.loads(args.expected.read_text())
    chains = {int(chain): found for chain, found in expected["chains"].items()}
    inputs = []
    outputs = []
    ended = False
    for line in args.log.read_text().splitlines():
        if line.startswith("SCAN END"):
            ended = True
        elif line.startswith("SCAN "):
            found = re.fullmatch(r"SCAN (\d+) ([01]+) ([01xXzZ]+)", line)
            if not found or int(found.group(1)) != len(inputs) or len(found.group(2)) != len(chains) \
                    or len(found.group(3)) != len(chains):
                sys.exit(f"scan_chains: cannot read the log line '{line}'")
            inputs.append(found.group(2)[::-1])
            outputs.append(found.group(3).lower()[::-1])
    if not ended or len(inputs) < expected["cycles"]:
        sys.exit(f"scan_chains: the log ends after {len(inputs)} of {expected['cycles']} cycles")

    failures = []
    print(f"{'chain':>5} {'flops':>6} {'shifted':>7} {'polarity':>9}  verdict")
    for chain, want in sorted(chains.items()):
        stream = "".join(line[chain] for line in inputs)
        seen = "".join(line[chain] for line in outputs)
        # The stream shows at scan_out once the unknown start state has been
        # shifted out; from then on every bit must match.
        length = next((n for n in range(len(seen)) if "x" not in seen[n:] and "z" not in seen[n:]), None)
        verdict = "ok"
        polarity = "-"
        if length is None or len(seen) - length < PATTERN_CYCLES // 2:
            verdict = "scan_out does not settle to the stream"
        else:
            inverted = seen[length] != stream[0]
            polarity = "inverting" if inverted else "true"
            flip = {"0": "1", "1": "0"}
            wrong = [n for n in range(length, len(seen))
                     if (flip[stream[n - length]] if inverted else stream[n - length]) != seen[n]]
            if wrong:
                verdict = f"{len(wrong)} bits differ from the stream shifted by {length}, first at cycle {wrong[0]}"
            elif length != want["length"]:
                verdict = f"length {length}, the netlist's chain shifts in {want['length']} cycles"
            elif inverted != want["inverting"]:
                verdict = f"{polarity}, the netlist's chain is {'inverting' if want['inverting'] else 'true'}"
        print(f"{chain:>5} {want['flops']:>6} {length if length is not None else '-':>7} {polarity:>9}  {verdict}")
        if verdict != "ok":
            failures.append(chain)
    if failures:
        print(f"scan_chains: {expected['top']}: chains {', '.join(map(str, failures))} fail")
        sys.exit(1)
    print(f"scan_chains: {expected['top']}: {len(chains)} chains shift with their length and polarity")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    traced = commands.add_parser("trace")
    traced.add_argument("--netlist", nargs="+", required=True)
    traced.add_argument("--kit", nargs="+", required=True, help="the kit's RVT model files, for pin directions")
    traced.add_argument("--top", required=True)
    traced.add_argument("--chains", type=int, required=True)
    traced.add_argument("-o", "--output", type=pathlib.Path, required=True)
    judged = commands.add_parser("judge")
    judged.add_argument("--expected", type=pathlib.Path, required=True)
    judged.add_argument("--log", type=pathlib.Path, required=True)
    args = parser.parse_args()
    trace(args) if args.command == "trace" else judge(args)


if __name__ == "__main__":
    main()
