#!/usr/bin/env python3
"""Power of a level by group and unit, clock gating and SRAM activity, from the timer's instance report."""

import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

SUM_TOLERANCE = 0.02
ANNOTATED_SHARE = 0.95
CLOCK_PORTS = ("clk", "pclk")

# Units by instance name, first match wins. Cells that synthesis left without
# a name are shared out by what they drive (see attribute_unnamed).
UNITS = {
    "prd_ant": [
        ("input", ["u_input.*"]),
        ("lane 0", ["u_lane[[]0].*"]),
        ("lane 1", ["u_lane[[]1].*"]),
        ("lane 2", ["u_lane[[]2].*"]),
        ("lane 3", ["u_lane[[]3].*"]),
        ("bank arbitration", ["u_bank_arb.*"]),
        ("tone banks", ["u_tone_bank*"]),
        ("accumulator banks", ["u_acc_bank*"]),
        ("flush and differencing", ["u_flush.*", "u_diff.*"]),
        ("readout", ["u_readout.*"]),
        ("spare cells", ["spare_*"]),
    ],
    "prd_top": [
        ("links", ["u_link*"]),
        ("scheduler and hop table", ["u_sched.*", "u_hop_table.*", "u_action_queue.*"]),
        ("combiner with CORDIC", ["u_combine.*"]),
        ("report FIFO", ["u_report.*"]),
        ("APB and registers", ["u_apb.*", "u_regs.*", "u_apb_reset.*"]),
        ("core reset", ["u_core_reset.*"]),
        ("spare cells", ["spare_*"]),
    ],
}

SRAM_CLASSES = {
    "prd_ant": [("tone bank", "u_tone_bank*"), ("accumulator bank", "u_acc_bank*")],
    "prd_top": [("report FIFO", "u_report.u_fifo*")],
}


class InputError(Exception):
    pass


def require(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"no {path}")
    return path


# liberty: pin directions and functions

def read_liberty(paths):
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    for path in paths:
        cell = pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in require(path).open(errors="replace"):
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
            if match:
                cell, cell_depth = match.group(1), depth
                directions.setdefault(cell, {})
            match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', stripped)
            if match and cell:
                pin, pin_depth = match.group(1), depth
            match = re.match(r'bus\s*\(\s*"?(\w+)"?\s*\)', stripped)
            if match and cell:
                pin, pin_depth = match.group(1), depth
            match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
            if match and cell and pin and pin not in directions[cell]:
                directions[cell][pin] = match.group(1)
            match = re.match(r'function\s*:\s*"(.*)"', stripped)
            if match and cell and pin:
                functions[cell][pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return directions, functions


def pin_direction(directions, cell, pin):
    base = pin.split("[")[0]
    return directions.get(cell, {}).get(pin) or directions.get(cell, {}).get(base)


def compile_function(text):
    """Liberty function as a Python function of a dict of pin values."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        token = take()
        if token == "!":
            inner = atom()
            node = lambda values: not inner(values)
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            constant = token == "1"
            node = lambda values: constant
        else:
            node = lambda values, name=token: values[name]
        while peek() == "'":
            take()
            inner_node = node
            node = lambda values, inner_node=inner_node: not inner_node(values)
        return node

    def product():
        node = atom()
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            right = atom()
            node = lambda values, left=node, right=right: left(values) and right(values)
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            right = product()
            node = lambda values, left=node, right=right: left(values) != right(values)
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            right = exclusive()
            node = lambda values, left=node, right=right: left(values) or right(values)
        return node

    return expression()


# netlist

def read_netlist(path):
    text = require(path).read_text()
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s,]+)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise InputError(f"no instances in {path}")
    return instances


def connectivity(instances, directions):
    drivers = {}
    sinks = defaultdict(list)
    for name, (cell, pins) in instances.items():
        if cell not in directions:
            raise InputError(f"no Liberty cell {cell} for {name}")
        for pin, net in pins.items():
            direction = pin_direction(directions, cell, pin)
            if direction == "output":
                drivers[net] = (name, pin)
            elif direction == "input":
                sinks[net].append((name, pin))
            else:
                raise InputError(f"no direction for {cell}/{pin}")
    return drivers, sinks


# activity

def read_saif(path, scope):
    """Toggle counts and time at one of the nets below scope, by net name."""
    text = require(path).read_text()
    duration = float(re.search(r"\(DURATION\s+([\d.eE+]+)\)", text).group(1))
    wanted = scope.split("/")
    stack = []
    nets = {}
    position = 0
    pattern = re.compile(r"\(INSTANCE\s+(\S+)|\(NET|\((\\?\S+?)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)[^\n]*?\(TC\s+(\d+)\)|\)")
    depth_of_instance = []
    depth = 0
    for match in pattern.finditer(text):
        token = match.group(0)
        if match.group(1):
            stack.append(match.group(1).replace("\\", ""))
            depth_of_instance.append(depth)
            depth += 1
        elif token == "(NET":
            depth += 1
        elif match.group(2):
            depth += 1
            if stack == wanted:
                name = match.group(2).replace("\\", "")
                nets[name] = (int(match.group(3)), int(match.group(4)), int(match.group(5)))
        elif token == ")":
            depth -= 1
            if depth_of_instance and depth == depth_of_instance[-1]:
                depth_of_instance.pop()
                stack.pop()
    if not nets:
        raise InputError(f"no nets under {scope} in {path}")
    return duration, nets


# attribution

def unit_of(level, name):
    for unit, patterns in UNITS[level]:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return unit
    return None


def attribute_unnamed(instances, drivers, sinks, named_units):
    """Shares of units for each cell without a unit, by the named cells that
    its output reaches through other unnamed cells, else by those that reach it."""
    shares = {}

    def forward(name, visiting):
        if name in shares:
            return shares[name]
        if name in named_units:
            return {named_units[name]: 1.0}
        if name in visiting:
            return {}
        visiting.add(name)
        total = defaultdict(float)
        cell, pins = instances[name]
        for pin, net in pins.items():
            if drivers.get(net, (None,))[0] != name:
                continue
            for sink, _ in sinks.get(net, []):
                for unit, share in forward(sink, visiting).items():
                    total[unit] += share
        visiting.discard(name)
        norm = sum(total.values())
        result = {unit: share / norm for unit, share in total.items()} if norm else {}
        shares[name] = result
        return result

    sys.setrecursionlimit(200000)
    for name in instances:
        if name not in named_units:
            forward(name, set())

    # cells that reach only ports take the units that drive them
    for name, share in list(shares.items()):
        if share:
            continue
        total = defaultdict(float)
        frontier = [name]
        seen = {name}
        while frontier and not total:
            following = []
            for current in frontier:
                for pin, net in instances[current][1].items():
                    source = drivers.get(net)
                    if not source or source[0] == current or source[0] in seen:
                        continue
                    seen.add(source[0])
                    if source[0] in named_units:
                        total[named_units[source[0]]] += 1.0
                    elif shares.get(source[0]):
                        for unit, part in shares[source[0]].items():
                            total[unit] += part
                    else:
                        following.append(source[0])
            frontier = following
        norm = sum(total.values())
        shares[name] = {unit: part / norm for unit, part in total.items()} if norm else {"ports": 1.0}
    return shares


def clock_network(instances, drivers, sinks, functions):
    """Clock buffers and gates from the clock ports, and each flop's gated flag and clock net."""
    network = set()
    flop_clock = {}
    frontier = [(port, None) for port in CLOCK_PORTS]
    seen = set()
    while frontier:
        net, gate = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for sink, pin in sinks.get(net, []):
            cell, pins = instances[sink]
            if is_flop(cell) and pin == "CLK":
                flop_clock[sink] = (net, gate is not None, gate)
            elif cell.startswith("sg13g2_slgcp") and pin == "CLK":
                network.add(sink)
                frontier.append((pins["GCLK"], sink))
            elif is_buffer(cell, functions):
                network.add(sink)
                output = next(net for pin, net in pins.items() if pin in functions.get(cell, {}))
                frontier.append((output, gate))
    return network, flop_clock


def gate_rows(instances, flop_clock, nets):
    """Clock gates grouped by name with indices folded, with the enable's active
    share and the gates that never open or never close on the workload."""
    flops_behind = defaultdict(int)
    for _, _, gate in flop_clock.values():
        if gate:
            flops_behind[gate] += 1
    groups = defaultdict(list)
    for name, (cell, pins) in instances.items():
        if not cell.startswith("sg13g2_slgcp"):
            continue
        net = pins.get("GATE")
        if net is None:
            raise InputError(f"clock gate {name} has no GATE pin")
        if re.fullmatch(r"1'b[01]", net):
            duty = float(net[-1])
        elif net in nets:
            t0, t1, _ = nets[net]
            duty = t1 / (t0 + t1)
        else:
            raise InputError(f"no activity of {name}/GATE ({net})")
        group = re.sub(r"\[\d+\]", "[*]", name)
        groups[group].append((duty, flops_behind[name]))
    rows = []
    for group, gates in sorted(groups.items()):
        duties = [duty for duty, _ in gates]
        rows.append({"group": group, "gates": len(gates), "flops": sum(flops for _, flops in gates),
                     "duty_min": min(duties), "duty_max": max(duties),
                     "never_open": sum(1 for duty in duties if duty == 0.0),
                     "never_closed": sum(1 for duty in duties if duty == 1.0)})
    return rows


def is_flop(cell):
    return cell.startswith("sg13g2_sdf") or cell.startswith("sg13g2_df")


def is_buffer(cell, functions):
    """A buffer or inverter: one output whose function is one input."""
    if is_flop(cell) or cell.startswith(("sg13g2_dl", "sg13g2_slgcp", "RM_")):
        return False
    outputs = functions.get(cell, {})
    if len(outputs) != 1:
        return False
    function = next(iter(outputs.values())).replace(" ", "")
    return bool(re.fullmatch(r"!?\(?[A-Z]\w*\)?", function))


def register_name(name):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def find_enable(flop, instances, drivers, sinks, functions, limit_leaves=12):
    """A net of D's cone that, held at one value, makes D equal Q; with the other value."""
    cell, pins = instances[flop]
    q_net = pins["Q"]
    nodes = {}
    leaves = set()

    def expand(net, depth):
        if net == q_net:
            return
        source = drivers.get(net)
        if not source or is_flop(instances[source[0]][0]) or instances[source[0]][0] not in functions:
            leaves.add(net)
            return
        name, pin = source
        source_cell, source_pins = instances[name]
        transparent = is_buffer(source_cell, functions)
        if not transparent and (depth >= 4 or (depth > 0 and len(sinks.get(net, [])) > 1 and depth >= 2)):
            leaves.add(net)
            return
        if net in nodes:
            return
        inputs = {p: n for p, n in source_pins.items() if p not in functions[source_cell]}
        nodes[net] = (compile_function(functions[source_cell][pin]), inputs)
        for input_net in inputs.values():
            expand(input_net, depth if transparent else depth + 1)

    expand(pins["D"], 0)
    leaves.add(q_net)
    if len(leaves) > limit_leaves or pins["D"] not in nodes:
        return None

    def value(net, assignment, cache):
        if net in assignment:
            return assignment[net]
        if net in cache:
            return cache[net]
        function, inputs = nodes[net]
        result = function({p: value(n, assignment, cache) for p, n in inputs.items()})
        cache[net] = result
        return result

    ordered = sorted(leaves)
    candidates = [net for net in nodes if net != pins["D"]] + [net for net in ordered if net != q_net]
    for candidate in candidates:
        others = [net for net in ordered if net != candidate]
        for held in (False, True):
            holds = True
            for bits in range(1 << len(others)):
                assignment = {net: bool(bits >> i & 1) for i, net in enumerate(others)}
                assignment[candidate] = held
                if value(pins["D"], assignment, {}) != assignment[q_net]:
                    holds = False
                    break
            if holds:
                return candidate, not held
    return None


# tables

def rst_table(title, header, rows, note):
    lines = [title, "-" * len(title), "", note, "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def read_instance_power(path):
    """The timer's JSON escapes brackets in names, which JSON does not allow."""
    text = re.sub(r'\\([^"\\/bfnrtu])', r"\1", require(path).read_text())
    return {row["name"]: row for row in json.loads(text)}


def signoff_power(report):
    """Sign-off's power_mw and the part of it that its partitions take."""
    report = require(report)
    figures = json.loads(report.read_text()).get("figures", {})
    if "power_mw" not in figures:
        raise InputError(f"no power_mw in {report}")
    instances = require(report.parent / "power" / "instances.tsv")

    # A whole run adds each partition's own run to power_mw after the
    # instance table, where the partitions read zero, so the partitions'
    # part is what power_mw holds beyond the table.
    table_mw = 0.0
    for line in instances.read_text().split("\n")[1:]:
        fields = line.split("\t")
        if len(fields) == 6:
            table_mw += float(fields[5]) * 1e3
    partitions_mw = figures["power_mw"] - table_mw
    if partitions_mw < 0.01 * figures["power_mw"]:
        partitions_mw = 0.0
    return figures["power_mw"], partitions_mw


# release reference

RARE_DUTY = 0.02
REFERENCE_KEYS = ("release", "level", "total_mw", "signoff_mw", "groups", "units", "clock_gating")
GATING_KEYS = ("flops", "gated", "enabled", "ungated_enabled", "ungated_enabled_clock_mw", "rare_enable_clock_mw")


def read_reference(path, level):
    try:
        reference = json.loads(require(path).read_text())
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        raise InputError(f"unreadable reference {path}: {error}")
    if not isinstance(reference, dict):
        raise InputError(f"unreadable reference {path}: not an object")
    missing = [key for key in REFERENCE_KEYS if key not in reference]
    missing += [f"clock_gating.{key}" for key in GATING_KEYS if key not in reference.get("clock_gating", {})]
    if missing:
        raise InputError(f"reference {path} lacks {', '.join(missing)}")
    if reference["level"] != level:
        raise InputError(f"reference {path} is of {reference['level']}, not {level}")
    return reference


def enabled_clock_power(table, level):
    """Clock pin power of the ungated enabled flops, all and those whose enable
    is active in under 2% of cycles, from a table that this script wrote."""
    title = f"Enabled flops of {level} without a clock gate"
    lines = require(table).read_text().split("\n")
    if title not in lines:
        raise InputError(f"no table '{title}' in {table}")
    rows = []
    for line in lines[lines.index(title) + 1:]:
        if line and not line.startswith((" ", "-")) and rows:
            break
        if line.startswith("   * - "):
            rows.append([line[7:]])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:])
    if len(rows) < 2 or rows[0] != ["register", "bits", "enable", "enable duty", "clock pin power (mW)"]:
        raise InputError(f"unexpected columns of '{title}' in {table}")
    total = rare = 0.0
    for row in rows[1:]:
        if len(row) != 5:
            raise InputError(f"row {row[0]} of '{title}' in {table} has {len(row)} columns")
        try:
            power = float(row[4])
        except ValueError:
            raise InputError(f"unparsed clock pin power '{row[4]}' of {row[0]} in {table}")
        total += power
        if re.fullmatch(r"[\d.]+", row[3]) and float(row[3]) < RARE_DUTY:
            rare += power
    return total, rare


def reference_main(argv):
    parser = argparse.ArgumentParser(prog="power_breakdown.py reference",
                                     description="Write a release's breakdown as reference data")
    parser.add_argument("--breakdown", required=True, help="breakdown.json that this script wrote")
    parser.add_argument("--table", required=True, help="the table of the same run, for the enabled flops")
    parser.add_argument("--release", required=True)
    parser.add_argument("--label", required=True, help="run and layout that made the breakdown")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    try:
        try:
            breakdown_data = json.loads(require(args.breakdown).read_text())
        except json.JSONDecodeError as error:
            raise InputError(f"unreadable {args.breakdown}: {error}")
        missing = [key for key in ("level", "total_mw", "signoff_mw", "groups", "units", "flops", "gated",
                                   "enabled", "ungated_enabled") if key not in breakdown_data]
        if missing:
            raise InputError(f"{args.breakdown} lacks {', '.join(missing)}")
        level = breakdown_data["level"]
        clock_mw, rare_mw = enabled_clock_power(args.table, level)
        reference = {
            "generated": f"generated by scripts/power_breakdown.py reference from {args.label}; do not edit",
            "release": args.release,
            "level": level,
            "total_mw": round(breakdown_data["total_mw"], 4),
            "signoff_mw": round(breakdown_data["signoff_mw"], 4),
            "groups": {group: round(value, 4) for group, value in breakdown_data["groups"].items()},
            "units": {unit: round(sum(values.values()), 4) for unit, values in breakdown_data["units"].items()},
            "clock_gating": {key: breakdown_data[key] for key in GATING_KEYS[:4]}
            | {"ungated_enabled_clock_mw": round(clock_mw, 4), "rare_enable_clock_mw": round(rare_mw, 4)},
        }
        text = json.dumps(reference, indent=1) + "\n"
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
        read_reference(args.out, level)
    except InputError as error:
        print(f"power_breakdown reference: FAIL: {error}")
        return 1
    print(f"power_breakdown reference: release {args.release} of {level}, {reference['total_mw']:.3f} mW, {args.out}")
    return 0


def change_cells(old, new):
    if old is None or new is None:
        return ["-" if old is None else f"{old:.3f}", "-" if new is None else f"{new:.3f}", "-", "-"]
    change = new - old if abs(new - old) >= 0.0005 else 0.0
    percent = f"{100 * change / old:+.1f}" if abs(old) > 1e-6 else "-"
    return [f"{old:.3f}", f"{new:.3f}", f"{change:+.3f}", percent]


def comparison_tables(level, reference, summary):
    old_release = reference["release"]
    header = [f"release {old_release} (mW)", "this release (mW)", "change (mW)", "change (%)"]
    tables = []

    rows = [[group] + change_cells(reference["groups"].get(group), summary["groups"].get(group))
            for group in summary["groups"]]
    rows.append(["sum"] + change_cells(reference["total_mw"], summary["total_mw"]))
    rows.append(["sign-off power_mw"] + change_cells(reference["signoff_mw"], summary["signoff_mw"]))
    tables.append(rst_table(f"Groups of {level} beside release {old_release}", ["group"] + header, rows,
                            f"Release {old_release} is read from its reference data, {reference['generated']}."))

    new_units = {unit: sum(values.values()) for unit, values in summary["units"].items()}
    known = [unit for unit, _ in UNITS[level]]
    order = known + sorted(unit for unit in set(new_units) | set(reference["units"]) if unit not in known)
    rows = [[unit] + change_cells(reference["units"].get(unit), new_units.get(unit)) for unit in order
            if abs(reference["units"].get(unit, 0.0)) >= 0.0005 or abs(new_units.get(unit, 0.0)) >= 0.0005]
    tables.append(rst_table(f"Units of {level} beside release {old_release}", ["unit"] + header, rows,
                            "A dash marks a unit that one release does not have."))

    old, new = reference["clock_gating"], summary["clock_gating"]
    labels = {"flops": "flops", "gated": "behind a clock gate", "enabled": "enabled (hold multiplexer on D)",
              "ungated_enabled": "enabled and ungated",
              "ungated_enabled_clock_mw": "their clock pins (mW)",
              "rare_enable_clock_mw": "of that, enable active in under 2% of cycles (mW)"}
    rows = []
    for key, label in labels.items():
        if key.endswith("_mw"):
            rows.append([label, f"{old[key]:.3f}", f"{new[key]:.3f}", f"{new[key] - old[key]:+.3f}"])
        else:
            rows.append([label, f"{old[key]:,}", f"{new[key]:,}", f"{new[key] - old[key]:+,}"])
    rows.insert(2, ["share behind a clock gate (%)", f"{100 * old['gated'] / old['flops']:.1f}",
                    f"{100 * new['gated'] / new['flops']:.1f}",
                    f"{100 * (new['gated'] / new['flops'] - old['gated'] / old['flops']):+.1f}"])
    tables.append(rst_table(f"Clock gating of {level} beside release {old_release}",
                            ["", f"release {old_release}", "this release", "change"], rows,
                            "The clock pin power of the enabled and ungated flops is the one that a clock gate"
                            " could remove."))
    return tables


# power cases

def check_annotation(power_dir):
    annotation = dict(re.findall(r"^(\w+)\s+(\d+)$", require(power_dir / "annotation.txt").read_text(), re.M))
    annotated = sum(int(count) for source, count in annotation.items() if source != "unannotated")
    if not annotated:
        raise InputError(f"no annotated pins in {power_dir / 'annotation.txt'}")
    coverage = annotated / (annotated + int(annotation.get("unannotated", 0)))
    if coverage < ANNOTATED_SHARE:
        raise InputError(f"activity on {100 * coverage:.1f}% of pins in {power_dir}, below {100 * ANNOTATED_SHARE:.0f}%")


def saif_cycles(path, period_ns):
    with require(path).open() as saif:
        head = saif.read(1 << 16)
    match = re.search(r"\(DURATION\s+([\d.eE+]+)\)", head)
    if not match:
        raise InputError(f"no DURATION in {path}")
    duration = float(match.group(1))
    return duration / (period_ns * 1000.0) if duration > 1e7 else duration / period_ns


def case_totals_main(argv):
    parser = argparse.ArgumentParser(prog="power_breakdown.py case-totals",
                                     description="Total power of both levels on one case")
    parser.add_argument("--case", required=True)
    parser.add_argument("--test", required=True, help="the bench's test that ran the case")
    parser.add_argument("--runs", required=True, help="folder with the prd_ant and prd_top runs of the case")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--period-ns", type=float, default=8.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    try:
        partitions = set(re.findall(r"^\s*prd_ant\s+(\S+)\s*\(", require(args.top_netlist).read_text(), re.M))
        if len(partitions) != 4:
            raise InputError(f"{len(partitions)} partitions in {args.top_netlist}, expected 4")
        totals = {"case": args.case, "test": args.test}
        for level in ("prd_ant", "prd_top"):
            folder = Path(args.runs) / level
            log = require(folder / "run.log").read_text()
            if not re.search(r"^BENCH PASS", log, re.M):
                raise InputError(f"no BENCH PASS in {folder / 'run.log'}")
            samples = re.search(r"^case \S+: (\d+) samples a link", log, re.M)
            if not samples:
                raise InputError(f"no sample count in {folder / 'run.log'}")
            totals["samples"] = int(samples.group(1))
            check_annotation(folder / "sta")
            reported = read_instance_power(folder / "sta" / "instances.json")
            own = [row for name, row in reported.items() if name not in partitions]
            if level == "prd_top" and len(own) == len(reported):
                raise InputError(f"no partition instance in {folder / 'sta' / 'instances.json'}")
            totals[level] = {"mw": 1e3 * sum(row["internal"] + row["switching"] + row["leakage"] for row in own),
                             "cycles": saif_cycles(folder / "scoped.saif", args.period_ns)}
        totals["block_mw"] = totals["prd_top"]["mw"] + len(partitions) * totals["prd_ant"]["mw"]
    except InputError as error:
        print(f"power_breakdown case-totals {args.case}: FAIL: {error}")
        return 1
    Path(args.out).write_text(json.dumps(totals, indent=1) + "\n")
    print(f"power_breakdown case-totals {args.case}: partition {totals['prd_ant']['mw']:.3f} mW,"
          f" top's own cells {totals['prd_top']['mw']:.3f} mW, block {totals['block_mw']:.3f} mW")
    return 0


def case_table_main(argv):
    parser = argparse.ArgumentParser(prog="power_breakdown.py case-table",
                                     description="Table of the case totals")
    parser.add_argument("totals", nargs="+", help="JSON files of case-totals")
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    rows = []
    plain = False
    try:
        for path in args.totals:
            try:
                totals = json.loads(require(path).read_text())
                cycles = max(totals["prd_ant"]["cycles"], totals["prd_top"]["cycles"])
                rows.append([totals["case"].replace("_", " "), f"``+test={totals['test']}``",
                             f"{totals['samples']:,}", f"{cycles:,.0f}",
                             f"{totals['prd_ant']['mw']:.3f}", f"{totals['prd_top']['mw']:.3f}",
                             f"{totals['block_mw']:.3f}"])
                plain |= totals["test"] != "workload"
            except (json.JSONDecodeError, KeyError, TypeError) as error:
                raise InputError(f"unreadable {path}: {error!r}")
    except InputError as error:
        print(f"power_breakdown case-table: FAIL: {error}")
        return 1
    heading = "Power of the block on the power cases"
    text = [heading, "=" * len(heading), "",
            f"Generated by scripts/power_breakdown.py case-table from {args.label} (make power-cases). Do not edit.", ""]
    text.append(rst_table(
        "Totals at the typical corner (mW)",
        ["case", "bench test", "samples a link", "cycles", "partition", "top, own cells", "block"], rows,
        "Each level runs the case with its routed netlist, as for the workload, and the timer reads that activity."
        " The block is the top's own cells and four times the partition."
        + (" A case that the workload test can not run, such as one with no batch, runs as a plain pass offered"
           " as fast as taken. Without correlation a link then takes a burst in about 12 cycles, against 130 at"
           " 7.68 Msps, so the figure of such a case is an upper bound." if plain else "")))
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(text))
    print(f"power_breakdown case-table: {len(rows)} cases, {args.out}")
    return 0


def main():
    modes = {"reference": reference_main, "case-totals": case_totals_main, "case-table": case_table_main}
    if len(sys.argv) > 1 and sys.argv[1] in modes:
        return modes[sys.argv[1]](sys.argv[2:])

    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--power", required=True, help="folder of the timer's reports")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off report.json of the level")
    parser.add_argument("--partition", help="this script's result of the partition, for the top")
    parser.add_argument("--partition-signoff", help="sign-off report.json of the partition")
    parser.add_argument("--extra-unit", help="one more unit pattern, for the self-test")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--period-ns", type=float, default=8.0)
    parser.add_argument("--label", required=True, help="run and layout named in the tables")
    parser.add_argument("--reference", help="reference JSON of an earlier release, printed beside this one")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    if args.selftest:
        return selftest(args)
    try:
        result = breakdown(args)
    except InputError as error:
        print(f"power_breakdown {args.level}: FAIL: {error}")
        return 1
    print(f"power_breakdown {args.level}: {result}")
    return 0


def selftest(args):
    """A missing input, a unit pattern that matches nothing and a sign-off
    figure 5% higher must each stop the breakdown."""
    scratch = Path(args.power) / "selftest"
    scratch.mkdir(parents=True, exist_ok=True)
    report = json.loads(require(args.signoff).read_text())
    report["figures"]["power_mw"] *= 1.05
    (scratch / "report.json").write_text(json.dumps(report))
    (scratch / "power").mkdir(exist_ok=True)
    (scratch / "power" / "instances.tsv").write_text((Path(args.signoff).parent / "power" / "instances.tsv").read_text())
    (scratch / "unreadable.json").write_text('{"release": "1.3", "level": ')
    other_level = "prd_top" if args.level == "prd_ant" else "prd_ant"
    if args.reference:
        other = json.loads(require(args.reference).read_text()) | {"level": other_level}
        (scratch / "other_level.json").write_text(json.dumps(other))
    cases = {
        "missing SAIF": {"saif": str(scratch / "none.saif")},
        "unmatched unit pattern": {"extra_unit": "u_nothing_here.*"},
        "sum 5% off": {"signoff": str(scratch / "report.json")},
        "missing reference": {"reference": str(scratch / "none.json")},
        "unreadable reference": {"reference": str(scratch / "unreadable.json")},
    }
    if args.reference:
        cases["reference of the other level"] = {"reference": str(scratch / "other_level.json")}
    failures = 0
    for label, change in cases.items():
        bad = argparse.Namespace(**{**vars(args), **change, "table": str(scratch / "table.rst")})
        try:
            breakdown(bad)
            print(f"power_breakdown selftest: {label}: not caught")
            failures += 1
        except InputError as error:
            print(f"power_breakdown selftest: {label}: caught ({error})")
    print("power_breakdown selftest: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def breakdown(args):
    level = args.level
    reference = read_reference(args.reference, level) if args.reference else None
    directions, functions = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    drivers, sinks = connectivity(instances, directions)
    power_dir = Path(args.power)
    check_annotation(power_dir)
    reported = read_instance_power(power_dir / "instances.json")
    clock_pins = read_instance_power(power_dir / "flop_clock_pins.json")
    signoff_mw, signoff_partitions_mw = signoff_power(args.signoff)

    missing = [name for name in instances if name not in reported]
    if missing:
        raise InputError(f"{len(missing)} instances without power, first {missing[0]}")

    # units
    partitions = [name for name, (cell, _) in instances.items() if cell == "prd_ant"]
    named_units = {}
    for name, (cell, pins) in instances.items():
        if name in partitions:
            continue
        unit = unit_of(level, name) or ("physical cells" if not pins else None)
        if unit:
            named_units[name] = unit
    units_checked = UNITS[level] + ([("self-test", [args.extra_unit])] if args.extra_unit else [])
    for unit, patterns in units_checked:
        for pattern in patterns:
            if not any(fnmatch.fnmatchcase(name, pattern) for name in instances):
                raise InputError(f"unit pattern {pattern} ({unit}) matches no instance")
    shares = attribute_unnamed(instances, drivers, sinks, named_units)
    for name, unit in named_units.items():
        shares[name] = {unit: 1.0}

    # groups
    network, flop_clock = clock_network(instances, drivers, sinks, functions)
    groups = ["SRAM macros", "clock network", "registers", "combinational", "leakage"]
    by_unit = defaultdict(lambda: defaultdict(float))
    total = 0.0
    for name, (cell, _) in instances.items():
        if name in partitions:
            continue
        row = reported[name]
        dynamic = (row["internal"] + row["switching"]) * 1e3
        leakage = row["leakage"] * 1e3
        parts = {"leakage": leakage}
        if cell.startswith("RM_"):
            parts["SRAM macros"] = dynamic
        elif name in network:
            parts["clock network"] = dynamic
        elif is_flop(cell) or cell.startswith("sg13g2_dl"):
            clock_part = clock_pins[name]["internal"] * 1e3 if name in clock_pins else 0.0
            clock_part = min(clock_part, dynamic)
            parts["clock network"] = clock_part
            parts["registers"] = dynamic - clock_part
        else:
            parts["combinational"] = dynamic
        for unit, share in shares[name].items():
            for group, value in parts.items():
                by_unit[unit][group] += value * share
        total += dynamic + leakage

    # partitions as sign-off counts them
    partition_mw = None
    own_text = ""
    if partitions:
        if not args.partition:
            raise InputError("the top holds partitions, and --partition is not given")
        partition = json.loads(require(args.partition).read_text())
        partition_mw = partition["total_mw"]
        own_mw = total
        for name in partitions:
            for group, value in partition["groups"].items():
                by_unit[f"partition {name}"][group] += value
        total += partition_mw * len(partitions)

        # A sign-off run that found no run of the partition counts it at
        # zero, so the partition's own sign-off figure is added for it.
        own_signoff_mw = signoff_mw - signoff_partitions_mw
        if signoff_partitions_mw == 0.0:
            if not args.partition_signoff:
                raise InputError("sign-off counted no partition power, and --partition-signoff is not given")
            signoff_mw += len(partitions) * signoff_power(args.partition_signoff)[0]
        own_deviation = own_mw / own_signoff_mw - 1.0
        own_text = (f" The top's own cells take {own_mw:.3f} mW against sign-off's {own_signoff_mw:.3f} mW"
                    f" ({100 * own_deviation:+.2f}%).")
        if abs(own_deviation) > SUM_TOLERANCE:
            raise InputError(f"own cells {own_mw:.3f} mW are {100 * own_deviation:+.2f}% off sign-off's {own_signoff_mw:.3f} mW")

    deviation = total / signoff_mw - 1.0
    if abs(deviation) > SUM_TOLERANCE:
        raise InputError(f"sum {total:.3f} mW is {100 * deviation:+.2f}% off sign-off's {signoff_mw:.3f} mW")

    # clock gating
    flops = [name for name, (cell, _) in instances.items() if is_flop(cell)]
    gated = [name for name in flops if flop_clock.get(name, (None, False))[1]]
    unclocked = [name for name in flops if name not in flop_clock]
    if unclocked:
        raise InputError(f"{len(unclocked)} flops not reached from {CLOCK_PORTS}, first {unclocked[0]}")
    duration, nets = read_saif(args.saif, args.scope)
    cycles = duration / (args.period_ns * 1000.0) if duration > 1e7 else duration / args.period_ns

    enabled = [name for name in flops if "$_DFFE" in name or "$_SDFFE" in name or "$_SDFFCE" in name
               or "$_ALDFFE" in name or "$_DFFSRE" in name]
    ungated_enabled = [name for name in enabled if not flop_clock[name][1]]
    registers = defaultdict(list)
    for name in ungated_enabled:
        registers[register_name(name)].append(name)
    enable_rows = []
    found = 0
    for register, bits in sorted(registers.items()):
        enables = defaultdict(int)
        for bit in bits:
            enable = find_enable(bit, instances, drivers, sinks, functions)
            if enable:
                found += 1
                enables[enable] += 1
        clock_mw = sum(clock_pins[bit]["internal"] * 1e3 for bit in bits if bit in clock_pins)
        if enables:
            (net, active), _ = max(enables.items(), key=lambda item: item[1])
            t0, t1, toggles = nets.get(net, (None, None, None))
            if t0 is None:
                duty = "no activity"
            else:
                duty = f"{(t1 if active else t0) / (t0 + t1):.3f}"
            enable_text = f"``{net}`` {'high' if active else 'low'}"
        else:
            duty = "not found"
            enable_text = "not found"
        enable_rows.append((register, len(bits), enable_text, duty, clock_mw))
    enable_rows.sort(key=lambda row: -row[4])

    gates = gate_rows(instances, flop_clock, nets)

    # SRAM accesses per cycle
    sram_rows = []
    for label, pattern in SRAM_CLASSES[level]:
        macros = sorted(name for name, (cell, _) in instances.items() if cell.startswith("RM_") and fnmatch.fnmatchcase(name, pattern))
        if not macros:
            raise InputError(f"SRAM class {label} matches no macro")
        for macro in macros:
            cell, pins = instances[macro]
            per_port = {}
            for enable_pin in ("A_MEN", "A_REN", "A_WEN", "B_MEN", "B_REN", "B_WEN"):
                net = pins.get(enable_pin)
                if net is None:
                    continue
                if net not in nets:
                    if re.fullmatch(r"1'b[01]", net):
                        per_port[enable_pin] = 0.0 if net.endswith("0") else 1.0
                        continue
                    raise InputError(f"no activity of {macro}/{enable_pin} ({net})")
                t0, t1, _ = nets[net]
                per_port[enable_pin] = t1 / (t0 + t1)
            sram_rows.append((label, macro, per_port))

    # write
    units = [unit for unit, _ in UNITS[level]] + sorted(unit for unit in by_unit if unit.startswith("partition")) + ["ports", "physical cells"]
    unit_rows = []
    for unit in units:
        if unit not in by_unit:
            continue
        values = by_unit[unit]
        unit_total = sum(values.values())
        unit_rows.append([unit] + [f"{values[group]:.3f}" for group in groups] + [f"{unit_total:.3f}", f"{100 * unit_total / total:.1f}"])
    group_totals = {group: sum(by_unit[unit][group] for unit in by_unit) for group in groups}
    unit_rows.append(["sum"] + [f"{group_totals[group]:.3f}" for group in groups] + [f"{total:.3f}", "100.0"])

    heading = f"Power breakdown of {level} on the workload"
    text = [heading, "=" * len(heading), "",
            f"Generated by scripts/power_breakdown.py from {args.label} (make power-breakdown). Do not edit.", ""]
    text.append(rst_table(
        f"Power of {level} by unit and group (mW)",
        ["unit"] + groups + ["total", "%"], unit_rows,
        f"Sign-off's power_mw is {signoff_mw:.3f}, and the sum here differs by {100 * deviation:+.2f}%."
        + own_text
        + (f" Each partition counts with {partition_mw:.3f} mW, the partition's own breakdown, as sign-off counts"
           " each partition with the power of its own run." if partition_mw else "")))
    text.append(rst_table(
        f"Clock gating of {level}", ["flops", "behind a clock gate", "enabled (hold multiplexer on D)", "enabled and ungated"],
        [[len(flops), f"{len(gated)} ({100 * len(gated) / len(flops):.1f}%)", len(enabled), len(ungated_enabled)]],
        "Enabled flops are those that synthesis mapped from a register with an enable."))
    text.append(rst_table(
        f"Enabled flops of {level} without a clock gate", ["register", "bits", "enable", "enable duty", "clock pin power (mW)"],
        [[f"``{row[0]}``", row[1], row[2], row[3], f"{row[4]:.4f}"] for row in enable_rows],
        f"The enable is the net that holds D at Q when it is inactive, found for {found} of {len(ungated_enabled)} flops. "
        "The duty is its active share of the workload."))
    never_open = sum(row["never_open"] for row in gates)
    never_closed = sum(row["never_closed"] for row in gates)
    text.append(rst_table(
        f"Clock gates of {level}", ["clock gates", "count", "flops behind them", "enable duty, lowest", "enable duty, highest",
                                    "never open", "never closed"],
        [[f"``{row['group']}``", row["gates"], row["flops"], f"{row['duty_min']:.4f}", f"{row['duty_max']:.4f}",
          row["never_open"], row["never_closed"]] for row in gates],
        f"The enable duty is the share of the workload in which a gate's GATE pin is high. Of {sum(row['gates'] for row in gates)}"
        f" gates, {never_open} never open and {never_closed} never close on the workload."))
    sram_header = ["class", "macro", "enable pins, active share of cycles"]
    text.append(rst_table(
        f"SRAM activity of {level} on the workload", sram_header,
        [[label, f"``{macro}``", ", ".join(f"{pin} {share:.3f}" for pin, share in per_port.items())] for label, macro, per_port in sram_rows],
        f"Shares are the time at one of each enable pin over {cycles:,.0f} cycles of the workload."))
    clock_gating = {
        "flops": len(flops), "gated": len(gated), "enabled": len(enabled), "ungated_enabled": len(ungated_enabled),
        "ungated_enabled_clock_mw": sum(row[4] for row in enable_rows),
        "rare_enable_clock_mw": sum(row[4] for row in enable_rows
                                    if re.fullmatch(r"[\d.]+", row[3]) and float(row[3]) < RARE_DUTY),
    }
    summary = {
        "level": level, "total_mw": total, "signoff_mw": signoff_mw, "deviation": deviation,
        "groups": group_totals, "units": {unit: dict(values) for unit, values in by_unit.items()},
        **{key: clock_gating[key] for key in GATING_KEYS[:4]}, "clock_gating": clock_gating,
        "cycles": cycles, "sram": [(label, macro, per_port) for label, macro, per_port in sram_rows],
        "clock_gates": gates,
    }
    if reference:
        text += comparison_tables(level, reference, summary)
    table = Path(args.table)
    table.parent.mkdir(parents=True, exist_ok=True)
    table.write_text("\n".join(text))

    (Path(args.power) / "breakdown.json").write_text(json.dumps(summary, indent=1))
    return (f"{total:.3f} mW against sign-off's {signoff_mw:.3f} mW ({100 * deviation:+.2f}%),"
            f" {never_open} clock gates never open and {never_closed} never close, {table}")


if __name__ == "__main__":
    sys.exit(main())
