#!/usr/bin/env python3
"""Standard-cell area of one level by unit and by kind, at synthesis and at each layout stage."""

import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict
from fractions import Fraction

# Lengths are kept in 1/1000 um and areas in 1e-6 um2, as integers, so that
# every sum is exact. Tables round to whole um2 once, at the end.
SCALE = 1000


class BreakdownError(Exception):
    pass


def micron_units(text):
    value = round(float(text) * SCALE)
    if abs(value - float(text) * SCALE) > 1e-6:
        raise BreakdownError(f"size {text} is finer than 1/{SCALE} um")
    return value


# Kit views

def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": None, "area": None}
                elif name and words[0] == "CLASS" and macros[name]["class"] is None:
                    macros[name]["class"] = "_".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE":
                    macros[name]["area"] = micron_units(words[1]) * micron_units(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    for name, macro in macros.items():
        if macro["class"] is None or macro["area"] is None:
            raise BreakdownError(f"LEF macro {name} has no class or size")
    return macros


def read_liberty(paths):
    """Kind of each cell (register, clock_gate, tie, buffer, inverter, logic)
    and the output pins of clock gates"""
    cells = {}
    for path in paths:
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = None
        with open(path) as liberty:
            for line in liberty:
                text = line.split("//")[0].strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if match and cell is None:
                    cell = {"name": match.group(1), "sequential": False, "gate": False,
                            "inputs": [], "outputs": [], "gate_out": set(), "scan_in": set()}
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                    if match and pin is None:
                        pin = {"name": match.group(1), "direction": None, "function": None,
                               "gate_out": False}
                        pin_depth = depth
                    elif pin is not None:
                        match = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
                        if match:
                            key, value = match.group(1), match.group(2).strip()
                            if key == "direction":
                                pin["direction"] = value
                            elif key == "nextstate_type" and value == "scan_in":
                                cell["scan_in"].add(pin["name"])
                            elif key == "function":
                                pin["function"] = value.replace(" ", "")
                            elif key == "clock_gate_out_pin" and value == "true":
                                pin["gate_out"] = True
                    elif re.match(r"(ff|ff_bank|latch|latch_bank)\s*\(", text):
                        cell["sequential"] = True
                    elif text.startswith("clock_gating_integrated_cell"):
                        cell["gate"] = True
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    if pin["direction"] == "input":
                        cell["inputs"].append(pin["name"])
                    elif pin["direction"] == "output":
                        cell["outputs"].append(pin)
                        if pin["gate_out"]:
                            cell["gate_out"].add(pin["name"])
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cells[cell["name"]] = cell
                    cell = None
    kinds = {}
    for name, cell in cells.items():
        functions = [p["function"] for p in cell["outputs"]]
        inputs = cell["inputs"]
        if cell["gate"]:
            kind = "clock_gate"
        elif cell["sequential"]:
            kind = "register"
        elif not inputs and functions and all(f in ("0", "1") for f in functions):
            kind = "tie"
        elif len(inputs) == 1 and functions == [inputs[0]]:
            kind = "buffer"
        elif len(inputs) == 1 and functions in ([f"!{inputs[0]}"], [f"{inputs[0]}'"]):
            kind = "inverter"
        else:
            kind = "logic"
        kinds[name] = {"kind": kind, "gate_out": cell["gate_out"], "scan_in": cell["scan_in"]}
    return kinds


class Kit:
    def __init__(self, lef, liberty, memories, partitions):
        self.lef = lef
        self.liberty = liberty
        self.memories = set(memories)
        self.partitions = set(partitions)

    def kind(self, master):
        """register, clock_gate, tie, buffer, inverter, logic, antenna,
        memory, partition or plain"""
        if master in self.partitions:
            return "partition"
        if master not in self.lef:
            raise BreakdownError(f"{master} is neither a cell of the kit nor a partition")
        lef_class = self.lef[master]["class"]
        if lef_class.startswith("BLOCK"):
            return "memory" if master in self.memories else "partition"
        if lef_class == "CORE_ANTENNACELL":
            return "antenna"
        if master not in self.liberty:
            return "plain"
        return self.liberty[master]["kind"]

    def fed(self, pins):
        """What a chain of hold buffers or a tie cell ends at"""
        masters = {pin.split(":")[0] for pin in pins}
        if masters & self.memories:
            return "memory inputs"
        if masters & self.partitions:
            return "partition inputs"
        if pins and all(pin.split(":")[1] in self.liberty.get(pin.split(":")[0], {}).get("scan_in", ())
                        for pin in pins):
            return "scan data inputs"
        return "other"

    def area(self, master):
        return self.lef[master]["area"] if master in self.lef else 0


SYNTHESIZED_KINDS = ("register", "clock_gate", "tie", "buffer", "inverter", "logic", "memory",
                     "partition")


# Netlists

def plain_name(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Modules of a structural netlist, each with its instances and their pins"""
    modules = {}
    module = statement = instance = None
    header = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\($")
    pin_line = re.compile(r"^\.(\\\S+\s|\w+)\s*\((.*)\)\s*,?$")
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.strip()
            if not text or text.startswith(("/*", "//", "(*")):
                continue
            if statement is not None:
                if text.endswith(";"):
                    statement = None
                continue
            if module is None:
                match = re.match(r"^module\s+(\\\S+\s|[\w$]+)", text)
                if not match:
                    raise BreakdownError(f"{path}:{number}: unparsed line: {text}")
                module = {"name": plain_name(match.group(1)), "cells": []}
                modules[module["name"]] = module
                if not text.endswith(";"):
                    statement = "header"
                continue
            if instance is not None:
                if text in (");", ") ;"):
                    module["cells"].append(instance)
                    instance = None
                    continue
                match = pin_line.match(text)
                if not match:
                    raise BreakdownError(f"{path}:{number}: unparsed pin: {text}")
                instance["pins"][plain_name(match.group(1))] = plain_name(match.group(2))
                continue
            if text == "endmodule":
                module = None
                continue
            if re.match(r"^(input|output|inout|wire|assign|supply0|supply1)\b", text):
                if not text.endswith(";"):
                    statement = "declaration"
                continue
            match = header.match(text)
            if not match:
                raise BreakdownError(f"{path}:{number}: unparsed line: {text}")
            instance = {"master": plain_name(match.group(1)), "name": plain_name(match.group(2)),
                        "pins": {}}
    if module is not None or instance is not None or statement is not None:
        raise BreakdownError(f"{path}: ends inside a module")
    return modules


def hierarchy(path, top, kit, fold):
    """Units (module instances) of a hierarchical netlist, and each leaf cell
    with the unit that holds it. Instances of the modules in fold count as
    part of the unit above them."""
    modules = read_netlist(path)
    if top not in modules:
        raise BreakdownError(f"no module {top} in {path}")
    units = {"": top}
    leaves = []

    def walk(module_name, path, unit):
        for cell in modules[module_name]["cells"]:
            name = f"{path}.{cell['name']}" if path else cell["name"]
            if cell["master"] in modules:
                folded = any(fnmatch.fnmatchcase(cell["master"], p) for p in fold)
                if not folded:
                    units[name] = cell["master"]
                walk(cell["master"], name, unit if folded else name)
            else:
                kit.kind(cell["master"])
                leaves.append((unit, name, cell["master"]))

    walk(top, "", "")
    return units, leaves


def unit_of(name, units):
    """Longest unit path that holds an instance of the flat netlist"""
    parts = name.split(".")
    for length in range(len(parts) - 1, 0, -1):
        candidate = ".".join(parts[:length])
        if candidate in units:
            return candidate
    return ""


def common_unit(names, units):
    paths = sorted({unit_of(n, units) for n in names})
    common = paths[0].split(".") if paths[0] else []
    for path in paths[1:]:
        parts = path.split(".") if path else []
        length = 0
        while length < min(len(common), len(parts)) and common[length] == parts[length]:
            length += 1
        common = common[:length]
    candidate = ".".join(common)
    return candidate if candidate in units else unit_of(candidate + ".x", units)


def flat_cells(path, top, kit, units):
    """Cells of a flat netlist with their kind and unit. A clock gate takes the
    unit that holds all it clocks, and a tie cell notes whether it feeds a memory."""
    modules = read_netlist(path)
    if top not in modules:
        raise BreakdownError(f"no module {top} in {path}")
    cells = {}
    loads = defaultdict(list)
    for cell in modules[top]["cells"]:
        if cell["master"] in modules:
            raise BreakdownError(f"{path} is not flat: {cell['name']} is a {cell['master']}")
        kind = kit.kind(cell["master"])
        if kind not in SYNTHESIZED_KINDS:
            raise BreakdownError(f"{cell['name']}: {cell['master']} is a {kind} cell in a "
                                 f"synthesized netlist")
        cells[cell["name"]] = {"master": cell["master"], "kind": kind, "pins": cell["pins"],
                               "unit": unit_of(cell["name"], units)}
        for net in cell["pins"].values():
            loads[net].append(cell["name"])
    for name, cell in cells.items():
        if cell["kind"] == "clock_gate":
            reached = [load for pin in kit.liberty[cell["master"]]["gate_out"]
                       for load in loads.get(cell["pins"].get(pin), []) if load != name]
            if not reached:
                raise BreakdownError(f"clock gate {name} clocks nothing")
            cell["unit"] = common_unit(reached, units)
        elif cell["kind"] == "tie":
            reached = [load for net in cell["pins"].values() for load in loads[net] if load != name]
            cell["memory_pins"] = any(cells[load]["kind"] == "memory" for load in reached)
    for cell in cells.values():
        del cell["pins"]
    return cells


# Layout stages

FLOW_CELLS = [
    # kind, and the names that the flow or the project's scripts give such cells
    ("clock tree buffers", re.compile(r"^(clkbuf|clkload|clkinv|delaybuf)_")),
    ("memory clock buffers", re.compile(r"_clock_buffer$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("timing repair buffers", re.compile(r"^(rebuffer|split|clone|gate_clone)\d+$")),
    ("electrical repair buffers", re.compile(r"^(fanout|load_slew|max_cap|max_length|wire)\d+$")),
    ("logic rebuilt by timing repair", re.compile(r"^remap\d+$")),
    ("cells of a scripted ECO", re.compile(r"^eco\d+_")),
]
# Spare cells for metal-only changes, ties and flops included, by the names
# that the spare cell script gives each group
SPARE_CELLS = re.compile(r"^spare_\d+_")
ANTENNA_CELLS = [
    ("antenna cells, router", re.compile(r"^ANTENNA")),
    ("antenna cells, partition inputs", re.compile(r"^partition_diode_")),
]

LINE = {
    "block": re.compile(r"^area: block (\S+) dbu (\d+)$"),
    "cell": re.compile(r"^area: cell (\S+) (\S+) (\S+) (\d+) (\d+) (\S+)$"),
    "plain": re.compile(r"^area: plain (\S+) (\S+) (\d+) (\d+) (\d+)$"),
    "end": re.compile(r"^area: end (\d+)$"),
}


def read_stage(path, tool_lines):
    """Output of layout_cells.tcl, read strictly: a line that is neither the
    query's own nor one that the layout tool prints of itself fails."""
    tool = re.compile(tool_lines) if tool_lines else None
    block = dbu = end = None
    cells = []
    plain = []
    with open(path) as output:
        for number, line in enumerate(output, 1):
            text = line.rstrip("\n")
            parsed = None
            for key, pattern in LINE.items():
                match = pattern.match(text)
                if match:
                    parsed = (key, match.groups())
                    break
            if parsed is None:
                if tool and tool.search(text):
                    continue
                raise BreakdownError(f"{path}:{number}: unparsed line of the layout tool: {text}")
            key, groups = parsed
            if end is not None:
                raise BreakdownError(f"{path}:{number}: line after the end: {text}")
            if key == "block":
                block, dbu = groups[0], int(groups[1])
            elif key == "cell":
                name, master, lef_class, width, height, fed = groups
                cells.append({"name": plain_name(name), "master": master, "class": lef_class,
                              "size": int(width) * int(height),
                              "fed": [] if fed == "-" else fed.split(",")})
            elif key == "plain":
                master, lef_class, width, height, count = groups
                plain.append({"master": master, "class": lef_class,
                              "size": int(width) * int(height), "count": int(count)})
            else:
                end = int(groups[0])
    if block is None:
        raise BreakdownError(f"{path}: no block line")
    if end is None:
        raise BreakdownError(f"{path}: no end line, so the query did not finish")
    listed = len(cells) + sum(p["count"] for p in plain)
    if end != listed:
        raise BreakdownError(f"{path}: {end} instances in the block, {listed} listed")
    if (SCALE * SCALE) % (dbu * dbu):
        raise BreakdownError(f"{path}: {dbu} database units a micron")
    for item in cells + plain:
        item["area"] = item["size"] * (SCALE * SCALE // (dbu * dbu))
    return block, cells, plain


def add(atoms, key, area, cells=1):
    entry = atoms.setdefault(key, [0, 0])
    entry[0] += cells
    entry[1] += area


def stage_atoms(cells, plain, flat, kit):
    """Every instance of a stage under one (kind, unit) key. Registers and
    clock gates keep their unit, other kinds are of the whole level."""
    atoms = {}
    apart = {}
    logic_now = set()
    unknown = []
    for cell in cells:
        name, master, area = cell["name"], cell["master"], cell["area"]
        kind = kit.kind(master)
        origin = flat.get(name)
        if origin is None and SPARE_CELLS.search(name):
            add(atoms, ("spare cells", ""), area)
        elif kind == "antenna" or cell["class"] == "CORE_ANTENNACELL":
            label = next((k for k, p in ANTENNA_CELLS if p.search(name)), None)
            if label is None:
                unknown.append(f"{name} ({master})")
            else:
                add(atoms, (label, ""), area)
        elif kind in ("memory", "partition"):
            add(apart, {"memory": "memories", "partition": "partitions"}[kind], area)
        elif kind == "register":
            if origin is None or origin["kind"] != "register":
                unknown.append(f"{name} ({master})")
                continue
            add(atoms, ("registers", origin["unit"]), area)
        elif kind == "tie":
            memory = kit.fed(cell["fed"]) == "memory inputs"
            add(atoms, ("tie cells, memory pins" if memory else "tie cells, logic", ""), area)
        elif origin is not None and kind == "clock_gate":
            add(atoms, ("clock gates", origin["unit"]), area)
        elif origin is not None:
            if origin["kind"] not in ("buffer", "inverter", "logic"):
                raise BreakdownError(f"{name}: a {origin['kind']} at synthesis, a {kind} now")
            synthesized = kit.area(origin["master"])
            add(atoms, ("synthesized logic", ""), synthesized)
            add(atoms, ("resizing growth of synthesized logic", ""), area - synthesized, 0)
            logic_now.add(name)
        else:
            label = next((k for k, p in FLOW_CELLS if p.search(name)), None)
            if label is None:
                unknown.append(f"{name} ({master})")
                continue
            if label == "hold buffers":
                label += ", " + kit.fed(cell["fed"])
            add(atoms, (label, ""), area)
    if unknown:
        raise BreakdownError(f"{len(unknown)} cells of no known origin, such as "
                             + ", ".join(unknown[:5]))
    for item in plain:
        master = item["master"].lower()
        if item["class"] == "CORE_WELLTAP" or "tap" in master:
            label = "taps"
        elif "decap" in master:
            label = "decap"
        elif item["class"].startswith("CORE"):
            label = "fill"
        else:
            raise BreakdownError(f"{item['master']} ({item['class']}) has no signal pin and is "
                                 f"no standard cell")
        add(apart, label, item["area"] * item["count"], item["count"])
    removed = {}
    for name, cell in flat.items():
        if cell["kind"] in ("buffer", "inverter", "logic") and name not in logic_now:
            add(removed, cell["kind"], kit.area(cell["master"]))
    return atoms, apart, removed


def synthesis_atoms(flat, kit):
    atoms = {}
    apart = {}
    for cell in flat.values():
        area = kit.area(cell["master"])
        kind = cell["kind"]
        if kind == "register":
            add(atoms, ("registers", cell["unit"]), area)
        elif kind == "clock_gate":
            add(atoms, ("clock gates", cell["unit"]), area)
        elif kind == "tie":
            add(atoms, ("tie cells, memory pins" if cell["memory_pins"] else "tie cells, logic", ""),
                area)
        elif kind in ("memory", "partition"):
            add(apart, {"memory": "memories", "partition": "partitions"}[kind], area)
        else:
            add(atoms, ("synthesized logic", ""), area)
    return atoms, apart


def hierarchical_atoms(leaves, kit):
    atoms = {}
    apart = {}
    names = {"register": "registers", "clock_gate": "clock gates", "tie": "tie cells"}
    for unit, name, master in leaves:
        kind = kit.kind(master)
        if kind in ("memory", "partition"):
            add(apart, {"memory": "memories", "partition": "partitions"}[kind], kit.area(master))
        elif kind in ("buffer", "inverter", "logic"):
            add(atoms, ("logic", unit), kit.area(master))
        elif kind in names:
            add(atoms, (names[kind], unit), kit.area(master))
        else:
            raise BreakdownError(f"{name}: {master} is a {kind} cell in a synthesized netlist")
    return atoms, apart


# Rounding and tables

def whole(atoms):
    """Whole um2 for each atom, by largest remainders, so that the atoms add
    up to the level's total rounded once"""
    values = {key: Fraction(entry[1], SCALE * SCALE) for key, entry in atoms.items()}
    target = round(sum(values.values()))
    floors = {key: value.numerator // value.denominator for key, value in values.items()}
    order = sorted(values, key=lambda key: (values[key] - floors[key], str(key)), reverse=True)
    for key in order[:target - sum(floors.values())]:
        floors[key] += 1
    return floors


def share_out(total, weights):
    """total split in proportion to weights, by largest remainders"""
    weight = sum(weights.values())
    exact = {key: Fraction(total) * value / weight for key, value in weights.items()}
    floors = {key: value.numerator // value.denominator for key, value in exact.items()}
    order = sorted(exact, key=lambda key: (exact[key] - floors[key], str(key)), reverse=True)
    for key in order[:total - sum(floors.values())]:
        floors[key] += 1
    return floors


class Table:
    def __init__(self, title, header, kinds):
        self.title = title
        self.header = header
        self.kinds = kinds
        self.rows = []
        self.total = None
        self.notes = []

    def finish(self, label):
        """Total row, from the rows; the caller checks it against the level."""
        total = [label]
        for column, kind in enumerate(self.kinds[1:], 1):
            values = [row[column] for row in self.rows if row[column] is not None]
            total.append(sum(values) if kind == "number" else "")
        self.total = total
        return total

    def cells(self):
        out = []
        for row in self.rows + [self.total]:
            out.append(["" if v is None else f"{v:,}" if isinstance(v, int) else str(v) for v in row])
        return out

    def text(self):
        rows = [self.header] + self.cells()
        widths = [max(len(r[i]) for r in rows) for i in range(len(self.header))]
        lines = [self.title, ""]
        for index, row in enumerate(rows):
            lines.append("  ".join(row[i].ljust(widths[i]) if self.kinds[i] == "text"
                                   else row[i].rjust(widths[i]) for i in range(len(row))).rstrip())
            if index in (0, len(rows) - 2):
                lines.append("  ".join("-" * w for w in widths))
        return "\n".join(lines + [""] + self.notes + ["", ""])

    def rst(self):
        rows = [self.header] + self.cells()
        widths = [max(len(r[i]) for r in rows) for i in range(len(self.header))]
        border = "   " + "  ".join("=" * w for w in widths)
        lines = [f".. table:: {self.title}", "", border]
        for index, row in enumerate(rows):
            lines.append("   " + "  ".join(row[i].ljust(widths[i]) if self.kinds[i] == "text"
                                           else row[i].rjust(widths[i])
                                           for i in range(len(row))).rstrip())
            if index == 0:
                lines.append(border)
        return "\n".join(lines + [border, ""] + self.notes + ["", ""])


def check(table, column, expected):
    if table.total[column] != expected:
        raise BreakdownError(f"{table.title}: column {table.header[column]} adds up to "
                             f"{table.total[column]}, not {expected}")


def label(unit, units):
    return f"{units['']} (own cells)" if unit == "" else unit


def ordered(units):
    return sorted(units, key=lambda unit: unit.split(".") if unit else [])


LEVEL_KINDS = [
    "tie cells, logic",
    "tie cells, memory pins",
    "resizing growth of synthesized logic",
    "electrical repair buffers",
    "timing repair buffers",
    "logic rebuilt by timing repair",
    "hold buffers, memory inputs",
    "hold buffers, partition inputs",
    "hold buffers, scan data inputs",
    "hold buffers, other",
    "clock tree buffers",
    "memory clock buffers",
    "port buffers",
    "antenna cells, router",
    "antenna cells, partition inputs",
    "cells of a scripted ECO",
    "spare cells",
]
KIND_ORDER = ["registers", "clock gates", "synthesized logic"] + LEVEL_KINDS


def by_kind(atoms):
    kinds = {}
    for (kind, unit), entry in atoms.items():
        add(kinds, kind, entry[1], entry[0])
    return kinds


def hierarchical_table(level, units, atoms, apart):
    areas = whole(atoms)
    table = Table(f"{level}: hierarchical synthesis by unit (area in um2)",
                  ["Unit", "Module", "Cells", "Area", "Registers", "Register area",
                   "Clock gates", "Gate area", "Logic cells", "Logic area"],
                  ["text", "text"] + ["number"] * 8)
    for unit in ordered(units):
        row = [label(unit, units), units[unit]]
        values = []
        for kinds in (("registers",), ("clock gates",), ("logic", "tie cells")):
            cells = sum(atoms.get((k, unit), [0, 0])[0] for k in kinds)
            area = sum(areas.get((k, unit), 0) for k in kinds)
            values += [cells, area]
        if values[0] + values[2] + values[4] == 0:
            continue
        table.rows.append(row + [values[0] + values[2] + values[4], values[1] + values[3] + values[5]]
                          + values)
    table.finish("total")
    check(table, 2, sum(e[0] for e in atoms.values()))
    check(table, 3, sum(areas.values()))
    ties = sum(e[0] for (k, u), e in atoms.items() if k == "tie cells")
    table.notes.append(f"Logic includes the {ties} tie cells of the netlist.")
    for kind, (count, area) in sorted(apart.items()):
        table.notes.append(f"Counted apart, {kind}: {count}, "
                           f"{round(Fraction(area, SCALE * SCALE)):,} um2.")
    return table


def inclusive_table(title, units, atoms, areas, columns):
    """Units one level below the top, each with all the units inside it"""
    table = Table(title, ["Unit"] + [c[0] for c in columns], ["text"] + ["number"] * len(columns))
    groups = defaultdict(list)
    for unit in units:
        groups[unit.split(".")[0] if unit else ""].append(unit)
    for group in ordered(groups):
        row = [label(group, units) if group == "" else f"{group} ({units[group]}, with its units)"
               if any(u != group for u in groups[group]) else f"{group} ({units[group]})"]
        for name, kinds, measure in columns:
            row.append(sum((atoms.get((k, u), [0, 0])[0] if measure == "cells"
                            else areas.get((k, u), 0)) for k in kinds for u in groups[group]))
        table.rows.append(row)
    table.finish("total")
    return table


def flat_table(level, units, atoms, hier_atoms):
    areas = whole(atoms)
    table = Table(f"{level}: flat synthesis, registers and clock gates by unit (area in um2)",
                  ["Unit", "Registers", "Register area", "Registers, hierarchical", "Clock gates",
                   "Gate area", "Cells", "Area"],
                  ["text"] + ["number"] * 7)
    for unit in ordered(units):
        register = atoms.get(("registers", unit), [0, 0])
        gate = atoms.get(("clock gates", unit), [0, 0])
        if register[0] + gate[0] == 0:
            continue
        register_area = areas.get(("registers", unit), 0)
        gate_area = areas.get(("clock gates", unit), 0)
        table.rows.append([label(unit, units), register[0], register_area,
                           hier_atoms.get(("registers", unit), [0, 0])[0], gate[0], gate_area,
                           register[0] + gate[0], register_area + gate_area])
    for kind in ("synthesized logic", "tie cells, logic", "tie cells, memory pins"):
        if (kind, "") in atoms:
            table.rows.append([kind + ", one figure" if kind == "synthesized logic" else kind,
                               None, None, None, None, None, atoms[(kind, "")][0], areas[(kind, "")]])
    table.finish("total")
    check(table, 6, sum(e[0] for e in atoms.values()))
    check(table, 7, sum(areas.values()))
    check(table, 1, sum(e[0] for (k, u), e in hier_atoms.items() if k == "registers"))
    table.notes.append("A clock gate counts in the unit that holds every register its gated "
                       "clock reaches.")
    return table


def comparison_table(level, flat_atoms, hier_atoms):
    flat_areas, hier_areas = whole(flat_atoms), whole(hier_atoms)

    def sums(atoms, areas, kinds):
        return (sum(e[0] for (k, u), e in atoms.items() if k in kinds),
                sum(a for (k, u), a in areas.items() if k in kinds))

    table = Table(f"{level}: flat and hierarchical synthesis (area in um2)",
                  ["Kind", "Flat cells", "Flat area", "Hierarchical cells", "Hierarchical area",
                   "Difference, cells", "Difference, area"], ["text"] + ["number"] * 6)
    for name, flat_kinds, hier_kinds in (
            ("registers", ["registers"], ["registers"]),
            ("clock gates", ["clock gates"], ["clock gates"]),
            ("logic", ["synthesized logic"], ["logic"]),
            ("tie cells", ["tie cells, logic", "tie cells, memory pins"], ["tie cells"])):
        flat_cells_, flat_area = sums(flat_atoms, flat_areas, flat_kinds)
        hier_cells, hier_area = sums(hier_atoms, hier_areas, hier_kinds)
        table.rows.append([name, flat_cells_, flat_area, hier_cells, hier_area,
                           hier_cells - flat_cells_, hier_area - flat_area])
    table.finish("total")
    check(table, 1, sum(e[0] for e in flat_atoms.values()))
    check(table, 3, sum(e[0] for e in hier_atoms.values()))
    return table


def growth_tables(level, columns):
    """columns: (name, atoms, apart) from synthesis to the last stage"""
    kinds = [k for k in KIND_ORDER if any(by_kind(atoms).get(k) for _, atoms, _ in columns)]
    tables = []
    for measure in ("cells", "area"):
        table = Table(f"{level}: standard cells by kind at each step, "
                      + ("cells" if measure == "cells" else "area in um2"),
                      ["Kind"] + [name for name, _, _ in columns],
                      ["text"] + ["number"] * len(columns))
        per_column = []
        for _, atoms, _ in columns:
            areas = whole(atoms)
            values = {}
            for (kind, unit), entry in atoms.items():
                values[kind] = values.get(kind, 0) + (entry[0] if measure == "cells"
                                                      else areas[(kind, unit)])
            per_column.append(values)
        for kind in kinds:
            if measure == "cells" and kind == "resizing growth of synthesized logic":
                continue
            table.rows.append([kind] + [values.get(kind, 0) for values in per_column])
        table.finish("standard cells")
        for index, (_, atoms, _) in enumerate(columns, 1):
            expected = (sum(e[0] for e in atoms.values()) if measure == "cells"
                        else sum(whole(atoms).values()))
            check(table, index, expected)
        for kind in ("fill", "decap", "taps", "memories", "partitions"):
            values = [apart.get(kind, [0, 0]) for _, _, apart in columns]
            if any(v[0] for v in values):
                table.notes.append(f"Counted apart, {kind}: " + ", ".join(
                    f"{name} {v[0]:,}" if measure == "cells"
                    else f"{name} {round(Fraction(v[1], SCALE * SCALE)):,}"
                    for (name, _, _), v in zip(columns, values)) + ".")
        tables.append(table)
    return tables


def removed_table(level, stages):
    table = Table(f"{level}: synthesized cells no longer in the layout",
                  ["Kind"] + [f"{name}, cells" for name, _ in stages]
                  + [f"{stages[-1][0]}, area in um2"], ["text"] + ["number"] * (len(stages) + 1))
    areas = whole(stages[-1][1])
    for kind in ("buffer", "inverter", "logic"):
        table.rows.append([{"buffer": "buffers", "inverter": "inverters", "logic": "other logic"}[kind]]
                          + [removed.get(kind, [0, 0])[0] for _, removed in stages]
                          + [areas.get(kind, 0)])
    table.finish("total")
    return table


def split_logic(atoms, units, hier_atoms):
    """Synthesized logic of a layout stage shared out to the units in
    proportion to their logic in the hierarchical synthesis, an estimate"""
    atoms = dict(atoms)
    logic = atoms.pop(("synthesized logic", ""), [0, 0])
    weights = [{u: sum(hier_atoms.get((k, u), [0, 0])[index] for k in ("logic", "tie cells"))
                for u in units} for index in (0, 1)]
    cells = share_out(logic[0], weights[0])
    areas = share_out(logic[1], weights[1])
    for unit in units:
        if cells[unit] or areas[unit]:
            atoms[("synthesized logic", unit)] = [cells[unit], areas[unit]]
    return atoms


def unit_table(level, name, units, atoms, hier_atoms):
    """The last stage by unit: registers and clock gates by instance path, and
    the estimated logic"""
    areas = whole(atoms)
    table = Table(f"{level}: by unit after {name} (area in um2, logic of each unit estimated)",
                  ["Unit", "Registers", "Register area", "Clock gates", "Gate area",
                   "Logic cells (estimate)", "Logic area (estimate)", "Cells", "Area"],
                  ["text"] + ["number"] * 8)
    for unit in ordered(units):
        values = []
        for kind in ("registers", "clock gates", "synthesized logic"):
            values += [atoms.get((kind, unit), [0, 0])[0], areas.get((kind, unit), 0)]
        if values[0] + values[2] + values[4] == 0:
            continue
        table.rows.append([label(unit, units)] + values
                          + [values[0] + values[2] + values[4], values[1] + values[3] + values[5]])
    for kind in LEVEL_KINDS:
        if (kind, "") in atoms:
            table.rows.append([kind, None, None, None, None, None, None, atoms[(kind, "")][0],
                               areas[(kind, "")]])
    table.finish("standard cells")
    check(table, 7, sum(e[0] for e in atoms.values()))
    check(table, 8, sum(areas.values()))
    table.notes.append("The logic of a unit is an estimate: the synthesized logic that the layout "
                       "still holds, at its synthesized sizes, shared out in proportion to the "
                       "unit's logic in the hierarchical synthesis.")
    inclusive = inclusive_table(
        f"{level}: by unit after {name}, each with the units inside it (area in um2, logic estimated)",
        units, atoms, areas,
        [("Registers", ["registers"], "cells"), ("Register area", ["registers"], "area"),
         ("Clock gate area", ["clock gates"], "area"),
         ("Logic area (estimate)", ["synthesized logic"], "area"),
         ("Area", ["registers", "clock gates", "synthesized logic"], "area")])
    level_area = sum(areas[(k, "")] for k in LEVEL_KINDS if (k, "") in areas)
    inclusive.rows.append(["added by the flow, ties and resizing", None, None, None, None, level_area])
    inclusive.finish("standard cells")
    check(inclusive, 5, sum(areas.values()))
    return [table, inclusive]


def exact(atoms):
    return {f"{kind}|{unit}": [entry[0], str(Fraction(entry[1], SCALE * SCALE))]
            for (kind, unit), entry in sorted(atoms.items())}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--memories", nargs="*", default=[])
    parser.add_argument("--partitions", nargs="*", default=[])
    parser.add_argument("--fold", nargs="*", default=[],
                        help="modules counted in the unit above them (patterns)")
    parser.add_argument("--hier", required=True, help="hierarchical synthesized netlist")
    parser.add_argument("--flat", required=True, help="flat synthesized netlist, which the flow took")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=FILE",
                        help="output of layout_cells.tcl on one stage")
    parser.add_argument("--tool-lines", default="", help="lines that the layout tool prints of itself")
    parser.add_argument("--out", required=True, help="path and stem of the tables written")
    args = parser.parse_args()

    try:
        kit = Kit(read_lef(args.lef), read_liberty(args.liberty), args.memories, args.partitions)
        units, leaves = hierarchy(args.hier, args.top, kit, args.fold)
        hier_atoms, hier_apart = hierarchical_atoms(leaves, kit)
        flat = flat_cells(args.flat, args.top, kit, units)
        flat_atoms, flat_apart = synthesis_atoms(flat, kit)

        tables = [hierarchical_table(args.top, units, hier_atoms, hier_apart)]
        tables.append(inclusive_table(
            f"{args.top}: hierarchical synthesis, each unit with the units inside it (area in um2)",
            units, hier_atoms, whole(hier_atoms),
            [("Cells", ["registers", "clock gates", "logic", "tie cells"], "cells"),
             ("Registers", ["registers"], "cells"), ("Register area", ["registers"], "area"),
             ("Clock gate area", ["clock gates"], "area"), ("Logic area", ["logic", "tie cells"], "area"),
             ("Area", ["registers", "clock gates", "logic", "tie cells"], "area")]))
        tables.append(flat_table(args.top, units, flat_atoms, hier_atoms))
        tables.append(comparison_table(args.top, flat_atoms, hier_atoms))
        summary = {"hierarchical": exact(hier_atoms), "flat": exact(flat_atoms), "stages": {}}

        columns = [("synthesis", flat_atoms, flat_apart)]
        removed = []
        for item in args.stage:
            name, _, path = item.partition("=")
            block, cells, plain = read_stage(path, args.tool_lines)
            if block != args.top:
                raise BreakdownError(f"{path} holds {block}, not {args.top}")
            atoms, apart, gone = stage_atoms(cells, plain, flat, kit)
            atoms = split_logic(atoms, units, hier_atoms)
            columns.append((name, atoms, apart))
            removed.append((name, gone))
            summary["stages"][name] = {"atoms": exact(atoms), "apart": exact(
                {(k, ""): v for k, v in apart.items()}), "removed": exact(
                {(k, ""): v for k, v in gone.items()})}
        if args.stage:
            tables += growth_tables(args.top, columns)
            tables.append(removed_table(args.top, removed))
            tables += unit_table(args.top, columns[-1][0], units, columns[-1][1], hier_atoms)
    except (BreakdownError, OSError) as error:
        print(f"area breakdown: FAIL, {error}", file=sys.stderr)
        return 1

    with open(args.out + ".txt", "w") as text:
        text.write("".join(t.text() for t in tables))
    with open(args.out + ".rst", "w") as rst:
        rst.write("".join(t.rst() for t in tables))
    with open(args.out + ".json", "w") as out:
        json.dump(summary, out, indent=1)
    last = columns[-1]
    print(f"area breakdown: {args.top}, {last[0]}: {sum(e[0] for e in last[1].values()):,} standard "
          f"cells, {sum(whole(last[1]).values()):,} um2 (tables in {args.out}.txt)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
