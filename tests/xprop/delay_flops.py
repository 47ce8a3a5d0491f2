import re
import sys

# Icarus runs the kit's flop models with no clock-to-output delay, so a flop
# behind a clock gate or a tree buffer sees its clock a few delta cycles late
# and takes data that the driving flop has already updated. Every flop of the
# netlist is therefore renamed to a wrapper that keeps the kit model and adds
# 100 ps to Q. Latches and clock gates are left as they are.

DELAY_NS = 0.1

kit_models, netlist_in, netlist_out, wrappers_out = sys.argv[1:5]

kit_text = open(kit_models).read()
flops = {}
for match in re.finditer(r"module\s+(sg13g2_\w+)\s*\(([^)]*)\);(.*?)endmodule", kit_text, re.S):
    name, ports, body = match.groups()
    if not re.search(r"\bihp_dff", body):
        continue
    outputs = []
    inputs = []
    for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
        names = [port.strip() for port in declaration.group(2).split(",")]
        (outputs if declaration.group(1) == "output" else inputs).extend(names)
    order = [port.strip() for port in ports.split(",")]
    if sorted(order) != sorted(outputs + inputs):
        sys.exit(f"ERROR cannot read the ports of {name} in {kit_models}")
    flops[name] = (order, outputs, inputs)
if not flops:
    sys.exit(f"ERROR no flop models found in {kit_models}")

instance = re.compile(r"^(\s*)(sg13g2_\w+)(\s)")
used = set()
with open(netlist_in) as source, open(netlist_out, "w") as target:
    for line in source:
        match = instance.match(line)
        if match and match.group(2) in flops:
            used.add(match.group(2))
            line = f"{match.group(1)}delayed_{match.group(2)}{match.group(3)}{line[match.end():]}"
        target.write(line)

with open(wrappers_out, "w") as target:
    target.write("`timescale 1ns / 1ps\n")
    for name in sorted(used):
        order, outputs, inputs = flops[name]
        target.write(f"\nmodule delayed_{name} ({', '.join(order)});\n")
        target.write(f"  output {', '.join(outputs)};\n")
        target.write(f"  input {', '.join(inputs)};\n")
        target.write(f"  wire {', '.join(port + '_cell' for port in outputs)};\n")
        connections = [f".{port}({port}_cell)" for port in outputs] + [f".{port}({port})" for port in inputs]
        target.write(f"  {name} u_cell ({', '.join(connections)});\n")
        for port in outputs:
            target.write(f"  assign #{DELAY_NS} {port} = {port}_cell;\n")
        target.write("endmodule\n")

print(f"flop delay: {len(used)} flop types wrapped: {' '.join(sorted(used))}")
