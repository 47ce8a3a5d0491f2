#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time
from collections import defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
LEVELS = ("clock muxes", "trunk and drops", "taps", "builder's branches", "clock gates",
          "leaf buffers", "delay buffers", "dummy loads", "sram clock buffers", "scan clock buffers")
TREES = ("core", "lane0", "lane1", "lane2", "lane3", "scan")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# liberty
GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")


def read_liberty(path, cells, macro):
    stack = []
    for line in read_text(path).splitlines():
        opened = GROUP.match(line)
        if opened:
            kind, name = opened.groups()
            stack.append((kind, name))
            if len(stack) == 2 and kind == "cell":
                cells[name] = {"area": None, "pins": {}, "clock_pins": set(), "sequential": False,
                               "gate": None, "gate_clock": None, "file": path,
                               "macro": macro}
            elif len(stack) == 3 and stack[1][0] == "cell" and kind in ("pin", "bus"):
                cells[stack[1][1]]["pins"].setdefault(re.sub(r"\[.*", "", name), {"direction": None, "function": None})
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and len(stack) >= 2 and stack[1][0] == "cell":
                key, value = attribute.groups()
                cell = cells[stack[1][1]]
                if len(stack) == 2:
                    if key == "area":
                        cell["area"] = float(value)
                    elif key == "clock_gating_integrated_cell":
                        cell["gate"] = value
                elif len(stack) == 3 and stack[2][0] in ("pin", "bus"):
                    pin = re.sub(r"\[.*", "", stack[2][1])
                    if key in ("direction", "function"):
                        cell["pins"][pin][key] = value
                    elif key == "clock" and value == "true":
                        cell["clock_pins"].add(pin)
                    elif key == "clock_gate_clock_pin" and value == "true":
                        cell["gate_clock"] = pin
                elif len(stack) == 3 and stack[2][0] in ("ff", "latch") and key in ("clocked_on", "enable"):
                    cell["sequential"] = True
                    cell["clock_pins"].update(re.findall(r"[A-Za-z_]\w*", value))
        depth = line.count("{") - line.count("}") - (1 if opened else 0)
        for _ in range(-depth):
            if not stack:
                fail(f"unbalanced braces in {path}")
            stack.pop()
        for _ in range(max(depth, 0)):
            stack.append(("", ""))


def kind_of(cell):
    inputs = [pin for pin, facts in cell["pins"].items() if facts["direction"] == "input"]
    outputs = [pin for pin, facts in cell["pins"].items() if facts["direction"] == "output"]
    if cell["gate"]:
        return "gate"
    if cell["sequential"]:
        return "sequential"
    if len(inputs) == 1 and len(outputs) == 1:
        function = re.sub(r"[\s()]", "", cell["pins"][outputs[0]]["function"] or "")
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return "inverter"
    if sorted(inputs) == ["A0", "A1", "S"] and len(outputs) == 1:
        return "mux"
    return "other"


# netlist
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s+|[^()\\])*?)\s*\)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+")


def plain(name):
    return name[1:] if name.startswith("\\") else name.replace(" ", "")


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    instances, ports, aliases = {}, {}, {}
    for statement in re.split(r";(?=\s)", text):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("module", "wire", "endmodule"):
            continue
        declared = re.match(r"(input|output|inout)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
        if declared:
            direction, high, low, body = declared.groups()
            for name in body.split(","):
                name = plain(name.strip())
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        if head == "assign":
            sides = [plain(side.strip()) for side in statement[len("assign"):].split("=")]
            if len(sides) != 2 or not all(NET.fullmatch(side) for side in sides):
                fail(f"{path}: unparsed assign: {statement[:80]}")
            aliases[sides[0]] = sides[1]
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: unparsed statement: {' '.join(statement.split())[:100]}")
        master, name, body = match.groups()
        pins = {}
        for pin, expression in CONNECTION.findall(body):
            expression = expression.strip()
            if expression.startswith("{"):
                nets = NET.findall(expression)
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = plain(net)
            elif expression:
                if not NET.fullmatch(expression):
                    fail(f"{path}: unparsed connection .{pin}({expression}) of {plain(name)}")
                pins[pin] = plain(expression)
        instances[plain(name)] = (master, pins)
    if not instances:
        fail(f"{path}: no instance")
    for alias, net in aliases.items():
        for _, pins in instances.values():
            for pin, name in pins.items():
                if name == alias:
                    pins[pin] = net
    return instances, ports


def read_power(path):
    lines = read_text(path).splitlines()
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    index = [header.index(column) for column in COLUMNS]
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            name, cell, *watts = (fields[column] for column in index)
            rows[name] = (cell, tuple(float(value) for value in watts))
        except (IndexError, ValueError):
            fail(f"{path} line {number} does not parse: {line[:100]}")
    return rows


# clock trace
def trace(instances, ports, cells):
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        for pin, net in pins.items():
            base = re.sub(r"\[.*", "", pin)
            if cell is None or cell["pins"].get(base, {}).get("direction") in ("input", "inout"):
                loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction != "input":
            loads[port].append((None, port))

    def outputs(name):
        master, pins = instances[name]
        cell = cells[master]
        return [net for pin, net in pins.items()
                if cell["pins"].get(re.sub(r"\[.*", "", pin), {}).get("direction") == "output"]

    def find_root(pattern, port, tree):
        found = sorted(name for name in instances if re.fullmatch(pattern, name))
        if not found:
            fail(f"root not found: no instance {pattern.replace(chr(92), '')} for {tree}")
        for name in found:
            master, pins = instances[name]
            if master not in cells or kind_of(cells[master]) != "mux":
                fail(f"root {name} of {tree} is not a mux ({master})")
            if pins.get("A0") != port and pins.get("A1") != port:
                fail(f"root {name} of {tree} does not take the port {port}")
        return found

    for port in ("core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "scan_clk"):
        if ports.get(port) != "input":
            fail(f"root not found: no input port {port}")
    roots = {"core": find_root(r"u_core_clk_mux.*", "core_clk", "core")}
    for lane in range(4):
        roots[f"lane{lane}"] = find_root(rf"u_lane{lane}/u_clk_mux.*", f"rx_clk{lane}", f"lane{lane}")
    muxes = {name for found in roots.values() for name in found}

    tree_of, sink_cells, sinks = {}, {}, defaultdict(lambda: defaultdict(int))
    for tree, found in list(roots.items()) + [("scan", None)]:
        if found:
            for name in found:
                if name in tree_of:
                    fail(f"root {name} is reached from two trees")
                tree_of[name] = tree
            todo = [net for name in found for net in outputs(name)]
        else:
            todo = ["scan_clk"]
        seen = set(todo)
        while todo:
            net = todo.pop()
            for name, pin in loads.get(net, []):
                if name is None:
                    continue
                master = instances[name][0]
                cell = cells.get(master)
                if cell is None:
                    fail(f"{tree} tree reaches {name}.{pin}, whose master {master} has no Liberty")
                base = re.sub(r"\[.*", "", pin)
                kind = kind_of(cell)
                if kind in ("sequential", "other") and base in cell["clock_pins"]:
                    sinks[tree]["register" if cell["sequential"] else "sram"] += 1
                    sink_cells[name] = tree
                    continue
                if tree == "scan" and name in muxes and pin in ("A0", "A1"):
                    continue
                propagates = (kind in ("buffer", "inverter")
                              or kind == "gate" and pin == cell["gate_clock"]
                              or kind == "mux" and pin in ("A0", "A1"))
                if not propagates:
                    fail(f"{tree} tree reaches {name}.{pin} ({master}), which is no clock cell nor sink")
                if name in tree_of:
                    if tree_of[name] != tree:
                        fail(f"{name} is reached from the {tree_of[name]} and {tree} trees")
                    continue
                tree_of[name] = tree
                for out in outputs(name):
                    if out not in seen:
                        seen.add(out)
                        todo.append(out)
    return tree_of, sinks, sink_cells, loads, outputs


def classify(name, tree, instances, cells, loads, outputs, tree_of):
    master = instances[name][0]
    kind = kind_of(cells[master])
    driven = [load for net in outputs(name) for load in loads.get(net, [])]
    load_kinds = set()
    for load, pin in driven:
        cell = load and cells.get(instances[load][0])
        if load is None:
            load_kinds.add("port")
        elif load in tree_of:
            load_kinds.add("network")
        elif cell and kind_of(cell) in ("sequential", "other") and re.sub(r"\[.*", "", pin) in cell["clock_pins"]:
            load_kinds.add("register" if cell["sequential"] else "sram")
        else:
            load_kinds.add("other")
    if tree == "scan":
        return "scan clock buffers" if kind in ("buffer", "inverter") else None
    if kind == "mux":
        return "clock muxes"
    if kind == "gate":
        return "clock gates"
    if re.fullmatch(r"core_trunk_.*|core_band_.*", name):
        return "trunk and drops"
    if name.startswith("core_tap_"):
        if any(load and load.startswith("core_tap_") for load, _ in driven):
            return "trunk and drops"
        return "taps"
    if re.match(r"([^/]*/)*delaybuf_\d", name) and not name.startswith(("clkbuf_", "clock_split_")):
        return "delay buffers"
    if not driven:
        return "dummy loads"
    if name.startswith("core_sram_") or load_kinds == {"sram"}:
        return "sram clock buffers"
    if "register" in load_kinds:
        return "leaf buffers"
    if load_kinds == {"network"}:
        return "builder's branches"
    return None


def liberty_files(power_dir):
    found = []
    if os.environ.get("FLOW_HOME"):
        found.append(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    if os.environ.get("PDK_ROOT"):
        found.append(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    standard = next((path for path in found if os.path.isfile(path)), None)
    if not standard:
        fail("no standard cell Liberty: set FLOW_HOME or PDK_ROOT")
    macros = sorted(os.path.join(power_dir, name) for name in os.listdir(power_dir) if re.fullmatch(r"macro\d+\.lib", name))
    return [standard] + macros


def check_clock_group(power_dir, rows, instances, cells):
    log = os.path.join(power_dir, "clocks.log")
    if not os.path.isfile(log):
        return None
    group_of = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", read_text(log), re.M):
        group_of[name] = group
    # macros go to the check's macro group, whatever the log says
    for name, (master, _) in instances.items():
        cell = cells.get(master)
        if cell and cell["macro"]:
            group_of[name] = "macro"
    members = {name for name, group in group_of.items() if group == "clock"}
    missing = sorted(members - rows.keys())
    if missing:
        fail(f"clocks.log names {missing[0]}, which has no row in instances.tsv")
    return members, group_of


def table(title, header, lines):
    widths = [max(len(str(row[column])) for row in [header] + lines) for column in range(len(header))]
    text = [title]
    for row in [header] + lines:
        text.append("  ".join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                              for column, (value, width) in enumerate(zip(row, widths))).rstrip())
    return "\n".join(text) + "\n"


def mw(watts):
    return f"{watts * 1e3:.4f}"


def main():
    parser = argparse.ArgumentParser(prog="clock_power.py")
    parser.add_argument("power_dir")
    parser.add_argument("netlist")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    started = time.time()

    power_dir = arguments.power_dir
    if not os.path.isfile(os.path.join(power_dir, "instances.tsv")) and os.path.isdir(os.path.join(power_dir, "power")):
        power_dir = os.path.join(power_dir, "power")
    rows = read_power(os.path.join(power_dir, "instances.tsv"))
    cells = {}
    libraries = liberty_files(power_dir)
    for index, path in enumerate(libraries):
        read_liberty(path, cells, index > 0)
    instances, ports = read_netlist(arguments.netlist)

    tree_of, sinks, sink_cells, loads, outputs = trace(instances, ports, cells)
    level_of, parts = {}, {}
    for name, tree in tree_of.items():
        level = classify(name, tree, instances, cells, loads, outputs, tree_of)
        if level is None:
            fail(f"{name} ({instances[name][0]}) of the {tree} tree fits no level")
        level_of[name] = level
        if name not in rows:
            fail(f"{name} of the {tree} tree has no row in instances.tsv")
        cell, watts = rows[name]
        if cell != instances[name][0]:
            fail(f"{name} is {instances[name][0]} in the netlist and {cell} in instances.tsv")
        if cells[cell]["area"] is None:
            fail(f"{cell} has no area in {cells[cell]['file']}")
        parts[name] = watts

    def summary(names):
        sums = [sum(parts[name][index] for name in names) for index in range(4)]
        area = sum(cells[instances[name][0]]["area"] for name in names)
        return [len(names), f"{area:.1f}"] + [mw(value) for value in sums]

    report = []
    report.append(f"clock network power of {arguments.netlist}\n"
                  f"power: {os.path.join(power_dir, 'instances.tsv')}\n"
                  f"liberty: {', '.join(libraries)}\n"
                  "power in mW, area in um2; a sink's clock pin is not counted here (its power is in the sink's own row)\n")

    header = ["tree", "cells", "area", "internal", "switching", "leakage", "total"]
    lines = [[tree] + summary([name for name in tree_of if tree_of[name] == tree]) for tree in TREES]
    lines.append(["all"] + summary(list(tree_of)))
    report.append(table("trees", header, lines))

    header = ["level", "cells", "area", "internal", "switching", "leakage", "total"]
    lines = [[level] + summary([name for name in tree_of if level_of[name] == level]) for level in LEVELS]
    lines.append(["all"] + summary(list(tree_of)))
    report.append(table("levels", header, lines))

    header = ["level"] + list(TREES)
    lines = [[level] + [sum(1 for name in tree_of if level_of[name] == level and tree_of[name] == tree) for tree in TREES]
             for level in LEVELS]
    report.append(table("cells per level and tree", header, lines))

    header = ["master", "cells", "area", "internal", "switching", "leakage", "total"]
    masters = sorted({instances[name][0] for name in tree_of})
    lines = [[master] + summary([name for name in tree_of if instances[name][0] == master]) for master in masters]
    lines.append(["all"] + summary(list(tree_of)))
    report.append(table("masters", header, lines))

    header = ["tree", "register pins", "sram pins", "buffers", "buffers per sink"]
    lines = []
    for tree in TREES:
        buffers = sum(1 for name in tree_of if tree_of[name] == tree
                      and kind_of(cells[instances[name][0]]) in ("buffer", "inverter"))
        count = sinks[tree]["register"] + sinks[tree]["sram"]
        lines.append([tree, sinks[tree]["register"], sinks[tree]["sram"], buffers,
                      f"{buffers / count:.3f}" if count else "-"])
    report.append(table("sinks (buffers and inverters of every level, muxes and gates left out)", header, lines))

    total = sum(parts[name][3] for name in tree_of)
    members = check_clock_group(power_dir, rows, instances, cells)
    figure = None
    report_json = os.path.join(os.path.dirname(os.path.abspath(power_dir)), "report.json")
    if os.path.isfile(report_json):
        try:
            figure = json.loads(read_text(report_json))["figures"].get("clock_power_mw")
        except (ValueError, KeyError, AttributeError):
            fail(f"{report_json} does not parse")
    lines = [f"network total {total * 1e3:.4f} mW"]
    if figure is None:
        lines.append(f"no clock_power_mw in {report_json}" if os.path.isfile(report_json) else f"no {report_json}")
    else:
        lines.append(f"check's clock_power_mw {figure:.4f} mW ({report_json}), difference {total * 1e3 - figure:+.4f} mW")
    if members is None:
        lines.append("no clocks.log, so the check's clock group is not known")
    else:
        members, group_of = members
        group = sum(rows[name][1][3] for name in members)
        lines.append(f"check's clock group: instances with an output pin that carries a clock in the power mode "
                     f"(clocks.log), {len(members)} cells, {group * 1e3:.4f} mW, difference {total * 1e3 - group * 1e3:+.4f} mW")
        if figure is not None:
            lines.append(f"check's clock group against its figure: {group * 1e3 - figure:+.4f} mW")
        only_check = sorted(members - tree_of.keys())
        only_here = sorted(set(tree_of) - members)
        for label, names in (("in the check's group only", only_check), ("in this network only", only_here)):
            watts = sum(rows[name][1][3] for name in names)
            kinds = defaultdict(int)
            for name in names:
                kinds[f"{tree_of.get(name, '-')} {level_of.get(name, rows[name][0])}"] += 1
            detail = ", ".join(f"{key} {count}" for key, count in sorted(kinds.items()))
            lines.append(f"{label}: {len(names)} cells, {watts * 1e3:.4f} mW" + (f" ({detail})" if names else ""))
        groups = defaultdict(int)
        for name in sink_cells:
            groups[group_of.get(name, "combinational")] += 1
        lines.append("sink cells by the check's group: " + ", ".join(f"{group} {count}" for group, count in sorted(groups.items())))
    lines.append(f"run time {time.time() - started:.1f} s")
    report.append("totals\n" + "\n".join(lines) + "\n")

    text = "\n".join(report)
    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        sys.exit(f"clock power: {error}")
