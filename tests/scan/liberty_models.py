import re
import sys

# Verilator cannot run the kit's sequential primitives, so the cells that a
# netlist uses are written here as two-state models from the Liberty
# functions. Clock gates follow their clock_gating_integrated_cell type.

TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|/\*.*?\*/|\\\n|[A-Za-z0-9_.\-+!*^\']+|\S', re.S)


def fail(message):
    print(f"ERROR {message}")
    sys.exit(1)


# liberty groups
def parse(text):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token not in ("\\\n", "\\")]
    position = 0

    def group():
        nonlocal position
        body = {"attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return body
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                while tokens[position] != ";":
                    value += " " + tokens[position]
                    position += 1
                position += 1
                body["attributes"][name] = value.strip('"')
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                arguments = [argument.strip('"') for argument in tokens[position + 1:end] if argument != ","]
                position = end + 1
                if tokens[position] == "{":
                    position += 1
                    child = group()
                    child["kind"] = name
                    child["arguments"] = arguments
                    body["groups"].append(child)
                elif tokens[position] == ";":
                    position += 1
                else:
                    fail(f"cannot read liberty near {name}")
            else:
                fail(f"cannot read liberty near {name}")
        return body

    return group()


def expression(function, internal):
    function = function.strip()
    if not re.fullmatch(r"[A-Za-z0-9_!*+^() ]+", function):
        fail(f"cannot translate function {function}")

    def word(match):
        name = match.group(0)
        if name in ("0", "1"):
            return f"1'b{name}"
        return internal.get(name, name)

    function = re.sub(r"[A-Za-z0-9_]+", word, function)
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def model(cell):
    name = cell["arguments"][0]
    pins = [child for child in cell["groups"] if child["kind"] == "pin"]
    inputs = [pin["arguments"][0] for pin in pins if pin["attributes"].get("direction") == "input"]
    inouts = [pin["arguments"][0] for pin in pins if pin["attributes"].get("direction") == "inout"]
    outputs = [pin for pin in pins if pin["attributes"].get("direction") == "output"]
    lines = [f"module {name} ({', '.join(inputs + inouts + [pin['arguments'][0] for pin in outputs])});"]
    for pin in inputs:
        lines.append(f"  input {pin};")
    for pin in inouts:
        lines.append(f"  inout {pin};")
    for pin in outputs:
        lines.append(f"  output {pin['arguments'][0]};")

    storage = [child for child in cell["groups"] if child["kind"] in ("ff", "latch")]
    gate_type = cell["attributes"].get("clock_gating_integrated_cell")
    internal = {}
    if gate_type:
        roles = {}
        for pin in pins:
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                if pin["attributes"].get(role, "").strip('"') == "true":
                    roles[role] = pin["arguments"][0]
        clock = roles.get("clock_gate_clock_pin")
        enable = roles.get("clock_gate_enable_pin")
        test = roles.get("clock_gate_test_pin")
        if gate_type not in ("latch_posedge", "latch_posedge_precontrol") or clock is None or enable is None:
            fail(f"clock gate {name} of type {gate_type} is not modelled")
        opened = f"{enable} | {test}" if test else enable
        lines.append("  reg enable_latched;")
        lines.append("  always_latch begin")
        lines.append(f"    if (!{clock}) enable_latched = {opened};")
        lines.append("  end")
        for pin in outputs:
            lines.append(f"  assign {pin['arguments'][0]} = {clock} & enable_latched;")
    elif storage:
        block = storage[0]
        state, state_inverted = block["arguments"]
        internal = {state: "state", state_inverted: "~state"}
        attributes = block["attributes"]
        clear = expression(attributes.get("clear", "0"), {})
        preset = expression(attributes.get("preset", "0"), {})
        both = attributes.get("clear_preset_var1", "L").strip('"')
        both_inverted = attributes.get("clear_preset_var2", "H" if both == "L" else "L").strip('"')
        if {both, both_inverted} != {"L", "H"}:
            fail(f"{name} sets an unmodelled state when clear and preset meet")
        both = {"L": "1'b0", "H": "1'b1"}[both]
        branches = []
        if "clear" in attributes and "preset" in attributes:
            branches.append(("clear && preset", both))
        if "clear" in attributes:
            branches.append(("clear", "1'b0"))
        if "preset" in attributes:
            branches.append(("preset", "1'b1"))
        lines.append("  reg state;")
        if "clear" in attributes:
            lines.append(f"  wire clear = {clear};")
        if "preset" in attributes:
            lines.append(f"  wire preset = {preset};")
        if block["kind"] == "ff":
            events = " or ".join(["posedge clock"] + [f"posedge {signal}" for signal in ("clear", "preset") if signal in attributes])
            lines.append(f"  wire clock = {expression(attributes['clocked_on'], {})};")
            lines.append(f"  wire next_state = {expression(attributes['next_state'], {})};")
            lines.append(f"  always_ff @({events}) begin")
            for condition, value in branches:
                lines.append(f"    {'else ' if condition != branches[0][0] else ''}if ({condition}) state <= {value};")
            lines.append(f"    {'else ' if branches else ''}state <= next_state;")
            lines.append("  end")
        else:
            lines.append(f"  wire enable = {expression(attributes['enable'], {})};")
            lines.append(f"  wire data = {expression(attributes['data_in'], {})};")
            lines.append("  always_latch begin")
            for condition, value in branches:
                lines.append(f"    {'else ' if condition != branches[0][0] else ''}if ({condition}) state = {value};")
            lines.append(f"    {'else ' if branches else ''}if (enable) state = data;")
            lines.append("  end")
    for pin in outputs if not gate_type else []:
        attributes = pin["attributes"]
        if "function" not in attributes:
            fail(f"output {pin['arguments'][0]} of {name} has no function")
        value = expression(attributes["function"], internal)
        if "three_state" in attributes:
            value = f"({expression(attributes['three_state'], {})}) ? 1'bz : ({value})"
        lines.append(f"  assign {pin['arguments'][0]} = {value};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    liberty, netlist, target = sys.argv[1:4]
    library = parse(open(liberty).read())
    if not library["groups"]:
        fail(f"no library in {liberty}")
    cells = {cell["arguments"][0]: cell for cell in library["groups"][0]["groups"] if cell["kind"] == "cell"}
    used = sorted(set(re.findall(r"^\s*(sg13g2_\w+)\s", open(netlist).read(), re.M)))
    missing = [name for name in used if name not in cells]
    if missing:
        fail(f"cells not in {liberty}: {' '.join(missing)}")
    with open(target, "w") as output:
        output.write("`timescale 1ns / 1ps\n\n")
        for name in used:
            output.write(model(cells[name]) + "\n")
    print(f"liberty models: {len(used)} cell types")


main()
