#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import copy
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ROW_HEIGHT = 3.78
FILL_MASTERS = ("sg13g2_fill_", "sg13g2_decap_")
BUFFER_PINS = {"sg13g2_buf_": ("A", "X"), "sg13g2_dlygate": ("A", "X"), "sg13g2_inv_": ("A", "Y")}
LOCKUP_PINS = ("sg13g2_dllrq_", "D", "Q")

# The specification's floorplan and scan targets. Edges are those of the die,
# orientations are DEF's (N is R0, S is R180, FS is MX, FN is MY). A chain
# through a partition holds the partition's own chain, a lockup latch and then
# top registers of the named clock, and counts with the top's own chains of
# that clock for balance.
TARGETS = {
    "prd_ant": {
        "utilization": 62.0,
        "pins": [("*", "south")],
        "macros": [("*u_tone_bank*", "N", "north", "bank_halo"), ("*u_acc_bank*", "FS", "south", "bank_halo")],
        "chains": {chain: "clk" for chain in range(4)},
    },
    "prd_top": {
        "utilization": 64.0,
        "pins": [("smp*", "west"), ("frame_strobe", "west"), ("rpt_*", "east"),
                 ("apb_*", "south"), ("clk", "south"), ("rst_n", "south"), ("pclk", "south"),
                 ("presetn", "south"), ("scan_*", "north"), ("test_mode", "north")],
        "macros": [("u_ant0", "N", "north", "partition_halo"), ("u_ant1", "FN", "north", "partition_halo"),
                   ("u_ant2", "FS", "south", "partition_halo"), ("u_ant3", "S", "south", "partition_halo"),
                   ("RM_IHPSG13_2P_256x32_c2_bm_bist", "N", None, "fifo_halo")],
        "chains": {0: "clk", 1: "clk", 2: "clk", 3: "pclk",
                   **{4 + 4 * part + chain: (f"u_ant{part}", chain, "clk") for part in range(4) for chain in range(4)}},
    },
}


def layer_rank(name):
    return LAYERS.index(name)


def read_settings(level):
    """Variables of flow/LEVEL/setup.tcl, as tclsh sees them."""
    script = f"source flow/{level}/setup.tcl\nforeach name [info vars] {{ if {{![array exists $name]}} {{ puts \"$name\\t[set $name]\" }} }}\n"
    text = subprocess.run(["tclsh"], input=script, text=True, capture_output=True, check=True).stdout
    return dict(line.split("\t", 1) for line in text.splitlines() if "\t" in line)


def read_lef_cells(paths):
    """Size and pin directions of each LEF macro."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": (0.0, 0.0), "outputs": set(), "block": False}
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    cells[name]["block"] = True
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    cells[name]["outputs"].add(pin)
    return cells


def read_def(path):
    """Die, rows, components, pins, nets and wire layers of a DEF."""
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "wire_layers": {}, "blockages": []}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            parse_statement(design, section, statement)
            statement = []
    return design


def parse_statement(design, section, words):
    if words[0] != "-":
        return
    if section == "BLOCKAGES":
        if words[1] == "PLACEMENT" and "RECT" in words:
            at = words.index("RECT")
            x1, y1, x2, y2 = (int(words[at + offset]) for offset in (2, 3, 6, 7))
            density = float(words[words.index("PARTIAL") + 1]) if "PARTIAL" in words else 0.0
            design["blockages"].append(((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), density))
        return
    name = words[1]
    if section == "COMPONENTS":
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        design["components"][name] = {"master": words[2], "place": place}
    elif section == "PINS":
        pin = {"layer": None, "place": None, "shape": None, "net": None, "special": "SPECIAL" in words}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
                pin["shape"] = tuple(int(words[index + offset]) for offset in (3, 4, 7, 8))
            elif word in ("PLACED", "FIXED", "COVER") and pin["place"] is None:
                pin["place"] = (int(words[index + 2]), int(words[index + 3]))
        design["pins"][name] = pin
    elif section == "NETS":
        members = []
        layers = set()
        index = 2
        # Connections come before the first property, and the routing's
        # points, written the same way, after it.
        first_property = words.index("+") if "+" in words else len(words)
        while index < len(words):
            if index < first_property and words[index] == "(" and words[index + 3] == ")":
                members.append((words[index + 1], words[index + 2]))
                index += 4
                continue
            if words[index] in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words) and words[index + 1] in LAYERS:
                layers.add(words[index + 1])
            index += 1
        design["nets"][name] = members
        if layers:
            design["wire_layers"][name] = layers


class Check:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.notes.append(text)


def master_of(design, inst):
    return design["components"][inst]["master"]


def is_std_cell(cells, master):
    return master in cells and not cells[master]["block"]


def cell_box(design, cells, inst, units):
    component = design["components"][inst]
    x, y, orient = component["place"]
    width, height = cells[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def overlaps(first, second, slack=0.001):
    return (first[0] < second[2] - slack and second[0] < first[2] - slack and
            first[1] < second[3] - slack and second[1] < first[3] - slack)


def check_utilization(check, design, cells, target, stage, limit):
    """Standard cells over the rows that placement may use."""
    units = design["units"]
    row_area = 0.0
    for x, y, count, step in design["rows"]:
        row = (x / units, y / units, x / units + count * step / units, y / units + ROW_HEIGHT)
        row_area += (row[2] - row[0]) * ROW_HEIGHT
        for blockage, density in design["blockages"]:
            left, bottom, right, top = (value / units for value in blockage)
            width = min(row[2], right) - max(row[0], left)
            height = min(row[3], top) - max(row[1], bottom)
            if width > 0 and height > 0:
                row_area -= width * height * (1.0 - density / 100.0)
    cell_area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if is_std_cell(cells, master) and not master.startswith(FILL_MASTERS):
            width, height = cells[master]["size"]
            cell_area += width * height
    utilization = 100.0 * cell_area / row_area
    check.note(f"{stage} utilization {utilization:.1f}% ({cell_area:.0f} of {row_area:.0f} um2 of rows)")
    if limit is None:
        return
    low, high = limit
    if not low <= utilization <= high:
        check.fail(f"{stage} utilization {utilization:.1f}% lies outside {low:.0f} to {high:.0f}% (target {target:.0f}%)")


def edge_of(pin, die):
    """The die edge that a pin's shape touches; pins are drawn unturned (N)."""
    x, y = pin["place"]
    left, bottom, right, top = x + pin["shape"][0], y + pin["shape"][1], x + pin["shape"][2], y + pin["shape"][3]
    if left <= die[0]:
        return "west"
    if right >= die[2]:
        return "east"
    if bottom <= die[1]:
        return "south"
    if top >= die[3]:
        return "north"
    return "inside"


def check_pins(check, design, rules, spans, top_layer):
    die = design["die"]
    units = design["units"]
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["place"] is None:
            check.fail(f"pin {name} is not placed")
            continue
        wanted = next((edge for pattern, edge in rules if fnmatch.fnmatchcase(name, pattern)), None)
        edge = edge_of(pin, die)
        if wanted and edge != wanted:
            check.fail(f"pin {name} lies on the {edge} edge, not the {wanted}")
        span = spans.get(edge)
        along = pin["place"][1] if edge in ("west", "east") else pin["place"][0]
        if span and not span[0] <= along / units <= span[1]:
            check.fail(f"pin {name} at {along / units:.1f} um lies outside the {edge} span {span[0]:.1f} to {span[1]:.1f} um")
        if pin["layer"] and layer_rank(pin["layer"]) > layer_rank(top_layer):
            check.fail(f"pin {name} is on {pin['layer']}, above {top_layer}")


def check_macros(check, design, cells, rules, settings):
    """Orientation and edge of each macro, overlaps, and each rule's keep-out around it."""
    units = design["units"]
    die = [value / units for value in design["die"]]
    macros = {name: component for name, component in design["components"].items()
              if cells.get(component["master"], {}).get("block")}
    keepouts = []
    for pattern, orient, edge, halo_setting in rules:
        found = [name for name, component in macros.items()
                 if fnmatch.fnmatchcase(name, pattern) or component["master"] == pattern]
        if not found:
            check.fail(f"no macro matches {pattern}")
        halo_x, halo_y = (float(value) for value in settings[halo_setting].split())
        for name in found:
            place = macros[name]["place"]
            if place is None:
                check.fail(f"macro {name} is not placed")
                continue
            if place[2] != orient:
                check.fail(f"macro {name} is {place[2]}, not {orient}")
            box = cell_box(design, cells, name, units)
            if edge == "north" and abs(box[3] - die[3]) > 10.0:
                check.fail(f"macro {name} ends {die[3] - box[3]:.1f} um below the north edge")
            if edge == "south" and abs(box[1] - die[1]) > 10.0:
                check.fail(f"macro {name} starts {box[1] - die[1]:.1f} um above the south edge")
            keepouts.append((box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))

    boxes = {name: cell_box(design, cells, name, units) for name, component in macros.items() if component["place"]}
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(boxes[first], boxes[second]):
                check.fail(f"macros {first} and {second} overlap")

    # keep-outs
    intruders = 0
    for name, component in design["components"].items():
        if component["place"] is None or not is_std_cell(cells, component["master"]):
            continue
        box = cell_box(design, cells, name, units)
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders += 1
            if intruders <= 5:
                check.fail(f"cell {name} lies inside a macro keep-out")
    if intruders > 5:
        check.fail(f"{intruders} cells lie inside macro keep-outs in all")
    return boxes


def check_channels(check, boxes, widest):
    """Gaps between partitions side by side in one row."""
    parts = sorted((box for name, box in boxes.items() if re.fullmatch(r"u_ant\d", name)), key=lambda box: (box[1], box[0]))
    for left, right in zip(parts, parts[1:]):
        if abs(left[1] - right[1]) < 1.0:
            gap = right[0] - left[2]
            if gap > widest + 1e-6:
                check.fail(f"channel of {gap:.2f} um between partitions, wider than {widest} um")


def check_layers(check, settings, design, top_layer):
    for name in ("signal_layers", "clock_layers"):
        highest = settings[name].split("-")[-1]
        if highest != top_layer:
            check.fail(f"setting {name} ends on {highest}, not on the top layer {top_layer}")
    for net, layers in design["wire_layers"].items():
        high = max(layers, key=layer_rank)
        if net not in ("VDD", "VSS") and layer_rank(high) > layer_rank(top_layer):
            check.fail(f"net {net} is routed on {high}, above {top_layer}")
            break


class Netlist:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.net_of = {}
        self.port_net = {}
        for net, members in design["nets"].items():
            for inst, pin in members:
                if inst == "PIN":
                    self.port_net[pin] = net
                else:
                    self.net_of[(inst, pin)] = net

    def is_output(self, inst, pin):
        master = self.design["components"][inst]["master"]
        return pin in self.cells.get(master, {}).get("outputs", ())

    def buffer_pins(self, inst):
        master = self.design["components"][inst]["master"]
        return next((pins for prefix, pins in BUFFER_PINS.items() if master.startswith(prefix)), None)

    def clock_root(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            members = self.design["nets"][net]
            ports = [pin for owner, pin in members if owner == "PIN"]
            if ports:
                return ports[0]
            drivers = [owner for owner, pin in members if owner != "PIN" and self.is_output(owner, pin)]
            if not drivers:
                return None
            driver = drivers[0]
            net = self.net_of.get((driver, "CLK")) or self.net_of.get((driver, "A"))
        return None

    def scan_loads(self, net):
        """Scan inputs, lockup latches, block pins and ports reached from a net through buffers."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.design["nets"][current]:
                if inst == "PIN":
                    found.append(("port", pin))
                    continue
                master = self.design["components"][inst]["master"]
                pins = self.buffer_pins(inst)
                if pins and pin == pins[0]:
                    output = self.net_of.get((inst, pins[1]))
                    if output:
                        pending.append(output)
                elif master.startswith(LOCKUP_PINS[0]) and pin == LOCKUP_PINS[1]:
                    found.append(("latch", inst))
                elif pin == "SCD":
                    found.append(("flop", inst))
                elif self.cells.get(master, {}).get("block") and pin.startswith("scan_in["):
                    found.append(("block", (inst, pin)))
        return found


def check_chains(check, design, cells, plan, first_stages, inner_lengths=None):
    """Walks every chain from its scan input; returns each chain's length in registers."""
    netlist = Netlist(design, cells)
    flops = {name for name, component in design["components"].items() if component["master"].startswith("sg13g2_sdf")}
    stitched = set()
    lengths = {}
    by_domain = {}
    for chain, domain in plan.items():
        source = netlist.port_net.get(f"scan_in[{chain}]")
        if source is None:
            check.fail(f"chain {chain}: scan_in[{chain}] drives nothing")
            continue
        steps = []
        net = source
        ended = False
        for _ in range(len(flops) + 64):
            loads = [load for load in netlist.scan_loads(net) if load != ("port", f"scan_in[{chain}]")]
            following = [load for load in loads if load[0] in ("flop", "block", "latch")]
            if not following:
                ended = ("port", f"scan_out[{chain}]") in loads
                break
            if len(following) > 1:
                check.fail(f"chain {chain} forks after {len(steps)} elements")
                break
            kind, target = following[0]
            if kind == "block":
                inst, pin = target
                steps.append((kind, f"{inst}/{pin}"))
                net = netlist.net_of.get((inst, pin.replace("scan_in", "scan_out")))
            elif kind == "latch":
                steps.append((kind, target))
                net = netlist.net_of.get((target, LOCKUP_PINS[2]))
            else:
                steps.append((kind, target))
                net = netlist.net_of.get((target, "Q"))
            if net is None:
                break
        if not ended:
            check.fail(f"chain {chain} does not reach scan_out[{chain}]")
        members = [name for kind, name in steps if kind == "flop"]
        if isinstance(domain, tuple):
            partition, inner, domain = domain
            wanted = f"{partition}/scan_in[{inner}]"
            if not steps or steps[0] != ("block", wanted):
                check.fail(f"chain {chain} should start through {wanted}, found {steps[:2]}")
                continue
            if members and (len(steps) < 2 or steps[1][0] != "latch"):
                check.fail(f"chain {chain} has no lockup latch between {partition} and the top's registers")
            if [kind for kind, _ in steps[1:]].count("block") or [kind for kind, _ in steps].count("latch") > 1:
                check.fail(f"chain {chain} passes more than one partition or lockup latch")
            if inner_lengths is None or inner not in inner_lengths:
                check.fail(f"chain {chain}: no length for {partition}'s chain {inner}")
                continue
            length = inner_lengths[inner] + len(members)
        else:
            if any(kind != "flop" for kind, _ in steps):
                check.fail(f"chain {chain} on {domain} passes a partition or latch")
            length = len(members)
        lengths[chain] = length
        by_domain.setdefault(domain, []).append(length)
        for inst in members:
            if inst in stitched:
                check.fail(f"register {inst} sits in two chains")
            stitched.add(inst)
            root = netlist.clock_root(inst)
            if root != domain:
                check.fail(f"chain {chain} on {domain} holds {inst}, clocked by {root}")
                break
        if members and any(fnmatch.fnmatchcase(members[-1], pattern) for pattern in first_stages):
            check.fail(f"chain {chain} ends on a synchronizer's first stage, {members[-1]}")
    missing = flops - stitched
    if missing:
        check.fail(f"{len(missing)} scan registers are in no chain, such as {sorted(missing)[0]}")
    for domain, counts in by_domain.items():
        check.note(f"chains on {domain}: {counts} registers")
        if counts and max(counts) - min(counts) > 1:
            check.fail(f"chains on {domain} are unbalanced: {counts}")
    return lengths


REVISION_CELL = re.compile(r"u_revision\\?\[(\d+)\\?\]\.u_bit\.u_tie_(high|low)$")
REVISION_BITS = 16


def revision_loads(design):
    """For each revision bit and side, the net of its tie cell and that net's other members."""
    sides = {}
    for net, members in design["nets"].items():
        for inst, _ in members:
            match = REVISION_CELL.search(inst)
            if match:
                others = [member for member in members if member[0] != inst]
                sides[int(match[1]), match[2]] = (net, others)
    return sides


def check_revision(check, design, wanted):
    """The value that the wiring of the revision cells gives, against the wanted one."""
    sides = revision_loads(design)
    value = 0
    for bit in range(REVISION_BITS):
        loaded = [side for side in ("high", "low") if sides.get((bit, side), (None, []))[1]]
        if len(loaded) != 1:
            check.fail(f"revision bit {bit} is read from {len(loaded)} tie cells, not one")
            continue
        value |= (loaded[0] == "high") << bit
    check.note(f"revision cells read 0x{value:04X}")
    if value != wanted:
        check.fail(f"revision cells read 0x{value:04X}, not 0x{wanted:04X}")


def check_spares(check, level, design, cells):
    """Every island whole, and at the top every revision bit's pair of tie cells."""
    from spare_report import report

    figures, faults = report(level, design, cells)
    for fault in faults:
        check.fail(fault)
    check.note(f"{figures['islands']} spare islands, {figures['spare cells']} spare cells, "
               f"{figures['spare area um2']:.0f} um2")
    if level != "prd_top":
        return
    bits = {}
    for name, component in design["components"].items():
        match = re.search(r"u_revision\\?\[(\d+)\\?\]\.u_bit\.u_tie_(high|low)$", name)
        if match:
            bits.setdefault(int(match[1]), {})[match[2]] = component["master"]
    for bit in range(16):
        for side, master in (("high", "sg13g2_tiehi"), ("low", "sg13g2_tielo")):
            if bits.get(bit, {}).get(side) != master:
                check.fail(f"revision bit {bit} has no {master} (u_regs.u_revision[{bit}].u_bit.u_tie_{side})")
    check.note(f"{sum(len(pair) for pair in bits.values())} revision cells")


def run_checks(level, settings, placed, floorplan, cells, limits, inner_lengths=None, final=False, revision=None):
    check = Check()
    target = TARGETS[level]
    top_layer = limits["routing"]["top_layer"]
    units = placed["units"]

    # utilization
    if floorplan is not None:
        check_utilization(check, floorplan, cells, target["utilization"], "floorplan",
                          (target["utilization"] - 2.0, target["utilization"]))
    else:
        check.fail("no floorplan DEF beside the placed one")
    # A final DEF also holds the clock tree and the repair's buffers, which the
    # placed bound does not allow for, so its utilization is only reported.
    if final:
        check_utilization(check, placed, cells, target["utilization"], "final", None)
    else:
        check_utilization(check, placed, cells, target["utilization"], "placed", (0.0, target["utilization"] + 10.0))

    # pins
    if level == "prd_ant":
        field = [float(value) for value in settings["pin_field"].split()]
        spans = {"south": field}
    else:
        bottom = float(settings["spine_bottom"])
        top = float(settings["spine_top"])
        left = float(settings["channel_left"])
        right = float(settings["channel_right"])
        spans = {"west": (bottom, top), "east": (bottom, top), "south": (left, right), "north": (left, right)}
    check_pins(check, placed, target["pins"], spans, top_layer)

    # macros and keep-outs
    boxes = check_macros(check, placed, cells, target["macros"], settings)
    if level == "prd_top":
        check_channels(check, boxes, 40.0)

    check_layers(check, settings, placed, top_layer)
    check_spares(check, level, placed, cells)
    if revision is not None:
        check_revision(check, placed, revision)
    check_chains(check, placed, cells, target["chains"], settings["scan_first_stages"].split(), inner_lengths)
    return check


def lef_files(level):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    paths = [os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
             os.path.join(sram, "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
             os.path.join(sram, "RM_IHPSG13_2P_256x32_c2_bm_bist.lef")]
    if level == "prd_top":
        paths.append("build/prd_ant/abstract/prd_ant.lef")
    return paths


def planted_faults(level, placed, settings, cells, revision=None):
    """Copies of the design and settings, each with one fault that a check must catch."""
    faults = []

    if revision is not None:
        flipped = copy.deepcopy(placed)
        sides = revision_loads(flipped)
        used = "high" if revision & 1 else "low"
        unused = "low" if used == "high" else "high"
        if (0, used) in sides and (0, unused) in sides:
            net, others = sides[0, used]
            flipped["nets"][net] = [member for member in flipped["nets"][net] if member not in others]
            flipped["nets"][sides[0, unused][0]] += others
            faults.append(("revision bit 0 moved to its other tie cell", flipped, settings))

    moved = copy.deepcopy(placed)
    name = sorted(pin for pin, value in moved["pins"].items() if not value["special"])[0]
    x, y = moved["pins"][name]["place"]
    moved["pins"][name]["place"] = (moved["die"][2] - moved["pins"][name]["shape"][2], y)
    faults.append(("pin moved to the east edge", moved, settings))

    turned = copy.deepcopy(placed)
    macro = sorted(name for name, component in turned["components"].items()
                   if component["place"] and cells.get(component["master"], {}).get("block"))[0]
    x, y, orient = turned["components"][macro]["place"]
    turned["components"][macro]["place"] = (x, y, "S" if orient != "S" else "N")
    faults.append(("macro turned", turned, settings))

    crowded = copy.deepcopy(placed)
    cell = next(name for name, component in crowded["components"].items() if component["master"].startswith("sg13g2_nand2"))
    x, y, orient = crowded["components"][macro]["place"]
    crowded["components"][cell]["place"] = (x + 1000, y - 1000, "N")
    faults.append(("cell inside a macro keep-out", crowded, settings))

    broken = copy.deepcopy(placed)
    for net, members in broken["nets"].items():
        if any(pin == "SCD" for _, pin in members) and not any(inst == "PIN" for inst, _ in members):
            broken["nets"][net] = [(inst, pin) for inst, pin in members if pin != "SCD"]
            break
    faults.append(("chain cut", broken, settings))

    latches = sorted(name for name, component in placed["components"].items()
                     if component["master"].startswith(LOCKUP_PINS[0]))
    if latches:
        bypassed = copy.deepcopy(placed)
        netlist = Netlist(bypassed, cells)
        data = netlist.net_of[(latches[0], LOCKUP_PINS[1])]
        output = netlist.net_of[(latches[0], LOCKUP_PINS[2])]
        bypassed["nets"][data] = [member for member in bypassed["nets"][data] if member[0] != latches[0]]
        bypassed["nets"][data] += [member for member in bypassed["nets"][output] if member[0] != latches[0]]
        bypassed["nets"][output] = [member for member in bypassed["nets"][output] if member[0] == latches[0]]
        faults.append(("lockup latch bypassed", bypassed, settings))

    stripped = copy.deepcopy(placed)
    island_cell = sorted(name for name in stripped["components"] if name.startswith("spare_0_"))
    if island_cell:
        del stripped["components"][island_cell[0]]
        faults.append(("spare cell removed", stripped, settings))
    revision = sorted(name for name in placed["components"] if "u_revision" in name)
    if revision:
        unrevised = copy.deepcopy(placed)
        del unrevised["components"][revision[0]]
        faults.append(("revision cell removed", unrevised, settings))

    raised = dict(settings)
    raised["signal_layers"] = "Metal2-TopMetal2" if level == "prd_ant" else "Metal2-TopMetal1"
    faults.append(("routing layers past the top layer", placed, raised))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("placed", help="placed DEF; the floorplan DEF is read from the same folder")
    parser.add_argument("--floorplan", help="floorplan DEF in place of the one beside the placed DEF")
    parser.add_argument("--partition", help="the partition's placed DEF in place of prd_ant/2_place.def beside the level")
    parser.add_argument("--final", action="store_true", help="the DEF is a routed final one, such as a metal-only change's")
    parser.add_argument("--revision", type=lambda text: int(text, 0),
                        help="value that the revision cells' wiring must give, such as 0x0103")
    parser.add_argument("--selftest", action="store_true", help="plant faults in copies and require each to fail")
    arguments = parser.parse_args()

    settings = read_settings(arguments.level)
    with open(f"signoff/{arguments.level}.limits.toml", "rb") as limits_file:
        limits = tomllib.load(limits_file)
    cells = read_lef_cells(lef_files(arguments.level))
    placed = read_def(arguments.placed)
    floorplan_path = arguments.floorplan or os.path.join(os.path.dirname(arguments.placed), "1_floorplan.def")
    floorplan = read_def(floorplan_path) if os.path.exists(floorplan_path) else None

    # A top's chains through the partition count the partition's own chains,
    # walked in the partition's placed DEF beside the top's build folder.
    inner_lengths = None
    if any(isinstance(domain, tuple) for domain in TARGETS[arguments.level]["chains"].values()):
        partition_def = arguments.partition or os.path.join(
            os.path.dirname(os.path.dirname(os.path.abspath(arguments.placed))), "prd_ant", "2_place.def")
        if os.path.exists(partition_def):
            partition_check = Check()
            inner_lengths = check_chains(partition_check, read_def(partition_def), read_lef_cells(lef_files("prd_ant")),
                                         TARGETS["prd_ant"]["chains"], read_settings("prd_ant")["scan_first_stages"].split())
            for line in partition_check.failures:
                print(f"FAIL: partition {line}")
            if partition_check.failures:
                inner_lengths = None

    check = run_checks(arguments.level, settings, placed, floorplan, cells, limits, inner_lengths, arguments.final,
                       arguments.revision)
    for line in check.notes:
        print(f"note: {line}")
    for line in check.failures:
        print(f"FAIL: {line}")

    if not arguments.selftest:
        print(f"check_floorplan {arguments.level}: {'FAIL' if check.failures else 'PASS'}")
        return 1 if check.failures else 0

    missed = 0
    if check.failures:
        print("selftest: the clean design fails already")
        missed += 1
    for name, design, fault_settings in planted_faults(arguments.level, placed, settings, cells, arguments.revision):
        caught = run_checks(arguments.level, fault_settings, design, floorplan, cells, limits, inner_lengths,
                            arguments.final, arguments.revision).failures
        print(f"selftest: {name}: {'caught, ' + caught[0] if caught else 'MISSED'}")
        missed += not caught
    print(f"check_floorplan {arguments.level} selftest: {'FAIL' if missed else 'PASS'}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
