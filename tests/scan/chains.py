import re
import sys

CHAINS = 8
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\S", re.S)


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


def plain(name):
    return name.replace("\\", "")


# pin directions of the kit cells
def read_directions(kit_models):
    directions = {}
    text = open(kit_models).read()
    for match in re.finditer(r"module\s+(\w+)\s*\([^)]*\);(.*?)endmodule", text, re.S):
        outputs = set()
        for declaration in re.finditer(r"^\s*output\s+([^;]+);", match.group(2), re.M):
            outputs.update(port.strip() for port in declaration.group(1).split(","))
        directions[match.group(1)] = outputs
    if "sg13g2_sdfrbpq_1" not in directions:
        fail(f"no scan flop model in {kit_models}")
    return directions


# flat structural netlist
class Netlist:
    def __init__(self, path, top):
        text = open(path).read()
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*", "(*"))]
        self.instances = {}
        self.ports = {}
        self.aliases = {}
        in_top = False
        found_top = False
        statement = []
        for token in tokens + [";"]:
            if token != ";":
                statement.append(token)
                continue
            if statement and statement[0] == "endmodule":
                in_top = False
                statement = statement[1:]
            if statement and statement[0] == "module":
                in_top = plain(statement[1]) == top
                found_top = found_top or in_top
            elif statement and in_top:
                self.read_statement(statement)
            statement = []
        if not found_top:
            fail(f"no module {top} in {path}")

    @staticmethod
    def net_name(tokens, index):
        name = plain(tokens[index])
        index += 1
        if index + 2 < len(tokens) and tokens[index] == "[" and tokens[index + 2] == "]":
            name = f"{name}[{tokens[index + 1]}]"
            index += 3
        return name, index

    def read_statement(self, statement):
        keyword = statement[0]
        if keyword in ("input", "output", "inout"):
            index = 1
            width = None
            if statement[index] == "[":
                width = (int(statement[index + 1]), int(statement[index + 3]))
                index += 5
            for name in statement[index:]:
                if name == ",":
                    continue
                name = plain(name)
                if width is None:
                    self.ports[name] = keyword
                else:
                    low, high = min(width), max(width)
                    for bit in range(low, high + 1):
                        self.ports[f"{name}[{bit}]"] = keyword
        elif keyword in ("wire", "reg", "supply0", "supply1", "tri"):
            return
        elif keyword == "assign":
            equals = statement.index("=")
            if statement[1] == "{" or statement[equals + 1] == "{":
                return
            left, _ = self.net_name(statement, 1)
            if re.match(r"\d+'", statement[equals + 1]):
                return
            right, _ = self.net_name(statement, equals + 1)
            self.aliases.setdefault(left, []).append(right)
            self.aliases.setdefault(right, []).append(left)
        else:
            cell = plain(keyword)
            index = 1
            if statement[index] == "#":
                fail(f"parameterized instance of {cell} in the netlist")
            name, index = self.net_name(statement, index)
            if statement[index] != "(":
                fail(f"cannot read the statement at instance {name} of {cell}")
            pins = {}
            index += 1
            while index < len(statement) and statement[index] != ")":
                if statement[index] == ",":
                    index += 1
                    continue
                if statement[index] != ".":
                    fail(f"instance {name} of {cell} is connected by order")
                pin = statement[index + 1]
                index += 3
                if statement[index] == ")":
                    index += 1
                    continue
                if statement[index] == "{" or re.match(r"\d+'", statement[index]):
                    depth = 0
                    while True:
                        if statement[index] == "(":
                            depth += 1
                        if statement[index] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        index += 1
                    index += 1
                    continue
                net, index = self.net_name(statement, index)
                if statement[index] != ")":
                    # a part select or expression on a macro bus is not needed here
                    while statement[index] != ")":
                        index += 1
                else:
                    pins[pin] = net
                index += 1
            self.instances[name] = (cell, pins)


def trace(netlist, directions):
    # nets joined by assign statements are one net
    root = {}

    def find(net):
        while root.get(net, net) != net:
            net = root[net]
        return net

    for left, rights in netlist.aliases.items():
        for right in rights:
            a, b = find(left), find(right)
            if a != b:
                root[a] = b

    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        outputs = directions.get(cell)
        if outputs is None:
            if not cell.startswith("RM_IHPSG13_"):
                fail(f"instance {name} of {cell} is neither a kit cell nor a memory, and the netlist must be flat")
            continue
        for pin, net in pins.items():
            if pin not in outputs:
                loads.setdefault(find(net), []).append((name, pin))
    scan_out = {find(f"scan_out[{chain}]"): chain for chain in range(CHAINS) if f"scan_out[{chain}]" in netlist.ports}
    if len(scan_out) != CHAINS or any(f"scan_in[{chain}]" not in netlist.ports for chain in range(CHAINS)):
        fail("the netlist has no eight scan_in and scan_out ports")

    def is_buffer(cell):
        return re.match(r"sg13g2_(buf|dlygate\w+)_\d+$", cell) is not None

    def is_inverter(cell):
        return re.match(r"sg13g2_inv_\d+$", cell) is not None

    # the next scan element seen from a net, through buffers and inverters
    def successors(starts):
        found = []
        stack = [(find(net), inverted) for net, inverted in starts]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in scan_out:
                found.append(("port", scan_out[net], inverted))
            for name, pin in loads.get(net, []):
                cell, pins = netlist.instances[name]
                if cell.startswith("sg13g2_sdf") and pin == "SCD":
                    found.append(("flop", name, inverted))
                elif cell == "sg13g2_dllrq_1" and pin == "D":
                    found.append(("latch", name, inverted))
                elif (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                    output = pins.get("X", pins.get("Y"))
                    if output is not None:
                        stack.append((find(output), inverted ^ is_inverter(cell)))
        return found

    chains = []
    on_chains = set()
    for chain in range(CHAINS):
        flops = 0
        latches = 0
        first = None
        last = None
        inverted = False
        starts = [(f"scan_in[{chain}]", False)]
        while True:
            found = successors(starts)
            if len(found) != 1:
                places = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
                fail(f"chain {chain} after {last or 'scan_in'} reaches {places}")
            kind, name, inverted = found[0]
            if kind == "port":
                if name != chain:
                    fail(f"chain {chain} ends at scan_out[{name}]")
                break
            if name in on_chains:
                fail(f"chain {chain} passes {name} a second time")
            on_chains.add(name)
            cell, pins = netlist.instances[name]
            starts = [(pins[pin], inverted ^ (pin == "Q_N")) for pin in ("Q", "Q_N") if pin in pins]
            if not starts:
                fail(f"{kind} {name} has no output connected")
            if kind == "latch":
                latches += 1
                continue
            flops += 1
            first = first or name
            last = name
        chains.append({"chain": chain, "flops": flops, "latches": latches, "first": first, "last": last,
                       "inverted": int(inverted)})

    flops_total = sum(1 for cell, _ in netlist.instances.values() if re.match(r"sg13g2_s?df", cell))
    off_chains = [name for name, (cell, _) in netlist.instances.items()
                  if re.match(r"sg13g2_s?df", cell) and name not in on_chains]
    return chains, flops_total, off_chains


def read_flow_chains(path):
    chains = {}
    line_format = re.compile(r"chain (\d+) flops (\d+) latches (\d+) first (\S+) last (\S+)$")
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = line_format.match(line)
        if not match:
            fail(f"cannot read line of {path}: {line}")
        chain = int(match.group(1))
        chains[chain] = {"flops": int(match.group(2)), "latches": int(match.group(3)),
                         "first": plain(match.group(4)), "last": plain(match.group(5))}
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} does not list chains 0 to {CHAINS - 1}")
    return chains


def main():
    kit_models, netlist_path, chains_path, plusargs_path = sys.argv[1:5]
    directions = read_directions(kit_models)
    flow_chains = read_flow_chains(chains_path)
    netlist = Netlist(netlist_path, "brx")
    traced, flops_total, off_chains = trace(netlist, directions)

    status = 0
    for chain in traced:
        listed = flow_chains[chain["chain"]]
        print(f"chain {chain['chain']} flops {chain['flops']} latches {chain['latches']} "
              f"first {chain['first']} last {chain['last']}{' inverted' if chain['inverted'] else ''}")
        for key in ("flops", "latches", "first", "last"):
            if listed[key] != chain[key]:
                print(f"FAIL chain {chain['chain']} {key}: netlist {chain[key]}, {chains_path} {listed[key]}")
                status = 3
    print(f"flops in the netlist {flops_total}, on chains {flops_total - len(off_chains)}")
    for name in off_chains[:5]:
        print(f"FAIL flop off the chains: {name}")
    if off_chains:
        status = 3

    with open(plusargs_path, "w") as target:
        for chain in traced:
            target.write(f"+length{chain['chain']}={chain['flops']} +inverted{chain['chain']}={chain['inverted']}\n")
    sys.exit(status)


main()
