#!/usr/bin/env python3
"""Find the nets of a routed netlist that decode the register file's address.

Every net whose value depends on the held APB address alone is evaluated over
all 1,024 word addresses, with the cell functions of the kit's Liberty. The
nets that equal a wanted function are written as a Tcl dict for the change
stage, which picks among them by slack.
"""

import argparse
import collections
import re
import sys

ADDRESS_BITS = 10
WORDS = 1 << ADDRESS_BITS
ALL = (1 << WORDS) - 1

# wanted functions of the word address
# Word 0x00B is the one address where both are low.
WANTED = {
    "group_other": lambda word: (word >> 2) & 0x3F != 0x02,
    "pair_other": lambda word: not (word >> 8 == 0 and word & 0x3 == 0x3),
}

SEQUENTIAL = re.compile(r"sdf|dfr|dll|dlh|lgcp|tie|antenna|fill|decap")


def read_liberty(path):
    text = open(path).read()
    starts = [(m.group(1), m.end()) for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
    functions = {}
    directions = {}
    for index, (name, start) in enumerate(starts):
        end = starts[index + 1][1] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        pins = list(re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body))
        functions[name] = {}
        directions[name] = {}
        for number, pin in enumerate(pins):
            stop = pins[number + 1].start() if number + 1 < len(pins) else len(body)
            block = body[pin.end():stop]
            direction = re.search(r'direction\s*:\s*"?(\w+)', block)
            directions[name][pin.group(1)] = direction.group(1) if direction else ""
            function = re.search(r'\bfunction\s*:\s*"([^"]+)"', block)
            if function and directions[name][pin.group(1)] == "output":
                functions[name][pin.group(1)] = function.group(1)
    return functions, directions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(\w+)'", r"~\1", expression)
    expression = re.sub(r"([\w)])\s+([\w(~])", r"\1&\2", expression)
    if not re.fullmatch(r"[\w&|^~() ]+", expression):
        raise ValueError(f"cell function not understood: {function}")
    return expression


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"\n\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        instances[match.group(2)] = (match.group(1), pins)
    if not instances:
        raise ValueError(f"no cell instances in {path}")
    return instances


def truth_table(predicate):
    value = 0
    for word in range(WORDS):
        if predicate(word):
            value |= 1 << word
    return value


def evaluate(instances, functions, directions, address_nets):
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin) == "input":
                loads[net].append(name)
    values = {}
    for bit, net in enumerate(address_nets):
        values[net] = truth_table(lambda word: (word >> bit) & 1)
    pending = {name for net in values for name in loads[net]}
    while pending:
        reached = set()
        for name in pending:
            cell, pins = instances[name]
            if SEQUENTIAL.search(cell) or not functions.get(cell):
                continue
            inputs = {pin: net for pin, net in pins.items() if directions[cell].get(pin) == "input"}
            if not all(net in values for net in inputs.values()):
                continue
            scope = {pin: values[net] for pin, net in inputs.items()}
            for pin, function in functions[cell].items():
                net = pins.get(pin)
                if net and net not in values:
                    values[net] = eval(python_expression(function), {}, scope) & ALL
                    reached.update(loads[net])
        pending = reached
    return values


def find(values):
    found = {}
    for name, predicate in WANTED.items():
        table = truth_table(predicate)
        found[name] = sorted(net for net, value in values.items() if value == table)
    return found


def address_nets_of(instances, register):
    nets = []
    for bit in range(ADDRESS_BITS):
        name = f"{register}[{bit}]"
        matches = {pins["Q"] for _, (cell, pins) in instances.items()
                   if "Q" in pins and pins["Q"].replace("\\", "") == name}
        if len(matches) != 1:
            raise ValueError(f"no single net {name} on a register output")
        nets.append(matches.pop())
    return nets


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--register", default="u_apb.access_address")
    parser.add_argument("--out", required=True)
    parser.add_argument("--selftest", action="store_true",
                        help="also require that a netlist without the decode nets is refused")
    args = parser.parse_args()

    functions, directions = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    values = evaluate(instances, functions, directions, address_nets_of(instances, args.register))
    found = find(values)
    for name, nets in found.items():
        print(f"decode: {name} {len(nets)} nets: {' '.join(nets)}")
    missing = [name for name, nets in found.items() if not nets]
    if missing:
        print(f"decode: FAIL, no net for {' '.join(missing)}")
        return 1

    if args.selftest:
        # Remove the cells that drive the wanted nets: the search must then fail.
        wanted = {net for nets in found.values() for net in nets}
        broken = {name: (cell, pins) for name, (cell, pins) in instances.items()
                  if not any(net in wanted and directions.get(cell, {}).get(pin) == "output"
                             for pin, net in pins.items())}
        cut = find(evaluate(broken, functions, directions, address_nets_of(broken, args.register)))
        if all(cut.values()):
            print("decode: FAIL, the self-test found the decode nets in a netlist without them")
            return 1
        print("decode: self-test refused a netlist without the decode nets")

    with open(args.out, "w") as out:
        out.write("# generated by scripts/decode_nets.py from " + args.netlist + "\n")
        out.write("set decode_nets [dict create")
        for name, nets in found.items():
            out.write(" " + name + " " + tcl_word(" ".join(tcl_word(net) for net in nets)))
        out.write("]\n")
    print(f"decode: PASS, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
