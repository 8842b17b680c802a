import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[^\s]")
THROUGH = {"BUF": False, "HB": False, "INV": True}  # cell prefix: whether it inverts


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def name(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, title):
        self.name = title
        self.ranges = {}  # net or port: (msb, lsb), or None for a scalar
        self.ports = {}  # port: direction
        self.instances = []  # (cell, instance, {pin: [bit nets, msb first]})
        self.assigns = []  # (left bits, right bits)

    def bits(self, base, select=None):
        if select is not None:
            return [f"{base}[{index}]" for index in select]
        span = self.ranges.get(base)
        if span is None:
            return [base]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{base}[{index}]" for index in range(msb, lsb + step, step)]


def parse_expression(module, items, position):
    # Bits of one connection expression, msb first, and the position after it
    token = items[position]
    if token == "{":
        bits = []
        position += 1
        while items[position] != "}":
            if items[position] == ",":
                position += 1
                continue
            part, position = parse_expression(module, items, position)
            bits += part
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
        return [f"1'b{bit}" for bit in digits.zfill(int(width))[-int(width):]], position + 1
    base = name(token)
    position += 1
    if position < len(items) and items[position] == "[":
        if items[position + 2] == ":":
            msb, lsb = int(items[position + 1]), int(items[position + 3])
            step = -1 if msb >= lsb else 1
            return module.bits(base, range(msb, lsb + step, step)), position + 5
        return module.bits(base, [int(items[position + 1])]), position + 3
    return module.bits(base), position


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            items = tokens(handle.read())
        position = 0
        while position < len(items):
            if items[position] != "module":
                position += 1
                continue
            module = Module(name(items[position + 1]))
            modules[module.name] = module
            position = items.index(";", position) + 1
            while items[position] != "endmodule":
                end = items.index(";", position)
                statement = items[position:end]
                position = end + 1
                keyword = statement[0]
                if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                    span = None
                    rest = statement[1:]
                    if rest and rest[0] == "[":
                        span = (int(rest[1]), int(rest[3]))
                        rest = rest[5:]
                    for item in rest:
                        if item != ",":
                            module.ranges[name(item)] = span
                            if keyword in ("input", "output", "inout"):
                                module.ports[name(item)] = keyword
                elif keyword == "assign":
                    equals = statement.index("=")
                    left, _ = parse_expression(module, statement, 1)
                    right, _ = parse_expression(module, statement, equals + 1)
                    module.assigns.append((left, right))
                elif len(statement) > 2 and statement[2] == "(":
                    pins = {}
                    cursor = 3
                    while cursor < len(statement) and statement[cursor] == ".":
                        pin = name(statement[cursor + 1])
                        if statement[cursor + 3] == ")":
                            pins[pin] = []
                            cursor += 4
                        else:
                            pins[pin], cursor = parse_expression(module, statement, cursor + 3)
                            cursor += 1
                        if cursor < len(statement) and statement[cursor] == ",":
                            cursor += 1
                    module.instances.append((name(statement[0]), name(statement[1]), pins))
    return modules


def through_kind(cell):
    for prefix, inverts in THROUGH.items():
        if cell.startswith(prefix):
            return inverts
    return None


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.done = {}

    def chains(self, module_name):
        # {scan_in bit: (length, inversions, scan_out bit, error)}, scan flops, scan flops on no chain
        if module_name in self.done:
            return self.done[module_name]
        module = self.modules[module_name]
        loads = defaultdict(list)
        for cell, instance, pins in module.instances:
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    loads[bit].append((cell, instance, pin, index, pins))
        for left, right in module.assigns:
            for source, target in zip(right, left):
                loads[source].append(("assign", None, None, 0, {"Y": [target]}))
        scan_in = module.bits("scan_in") if "scan_in" in module.ports else []
        scan_out = set(module.bits("scan_out")) if "scan_out" in module.ports else set()
        result = {}
        scan_flops = {instance for cell, instance, _ in module.instances if cell.startswith("SDF")}
        on_chain = set()
        for start in scan_in:
            bit = int(start[start.index("[") + 1:-1])
            result[bit] = self.follow(module, loads, start, scan_out, on_chain)
        unchained = scan_flops - on_chain
        self.done[module_name] = (result, len(scan_flops), len(unchained))
        return self.done[module_name]

    def follow(self, module, loads, net, scan_out, on_chain):
        length = 0
        inversions = 0
        seen = set()
        while True:
            targets = []
            queue = [(net, 0)]
            reached = set()
            while queue:
                current, inverted = queue.pop()
                if current in reached:
                    continue
                reached.add(current)
                if current in scan_out:
                    targets.append(("port", current, inverted))
                for cell, instance, pin, index, pins in loads.get(current, []):
                    if cell == "assign":
                        queue.append((pins["Y"][0], inverted))
                    elif cell.startswith("SDF") and pin == "SI":
                        targets.append(("flop", instance, inverted, pins))
                    elif cell in self.modules and pin == "scan_in":
                        targets.append(("block", instance, inverted, cell, index, pins))
                    elif through_kind(cell) is not None and pin == "A":
                        queue.append((pins["Y"][0], inverted + through_kind(cell)))
            if len(targets) != 1:
                where = f"after {length} flops at net {net}"
                problem = "breaks" if not targets else f"branches to {len(targets)} scan inputs"
                return (length, inversions, None, f"{problem} {where}")
            target = targets[0]
            inversions += target[2]
            if target[0] == "port":
                return (length, inversions, int(target[1][target[1].index("[") + 1:-1]), None)
            if target[0] == "flop":
                instance, pins = target[1], target[3]
                if instance in seen:
                    return (length, inversions, None, f"loops at {instance}")
                seen.add(instance)
                on_chain.add(instance)
                length += 1
                inversions += 1
                net = pins["QN"][0] if "QN" in pins else pins["Q"][0]
                continue
            instance, cell, index, pins = target[1], target[3], target[4], target[5]
            inner, _, _ = self.chains(cell)
            width = len(pins["scan_in"])
            inner_bit = width - 1 - index
            inner_length, inner_inversions, inner_end, error = inner[inner_bit]
            if error:
                return (length, inversions, None, f"enters {instance} scan_in[{inner_bit}], whose chain {error}")
            length += inner_length
            inversions += inner_inversions
            net = pins["scan_out"][len(pins["scan_out"]) - 1 - inner_end]


def main():
    if len(sys.argv) < 3:
        print("error: usage: python3 scripts/scan_chains.py TOP NETLIST [NETLIST ...]")
        return 1
    top, paths = sys.argv[1], sys.argv[2:]
    modules = parse(paths)
    if top not in modules:
        print(f"error: no module {top} in {' '.join(paths)}")
        return 1
    tracer = Tracer(modules)
    chains, scan_flops, unchained = tracer.chains(top)
    errors = 0
    if not chains:
        print(f"error: {top} has no scan_in port")
        errors += 1
    for bit, (length, inversions, end, error) in sorted(chains.items()):
        if error is None and end != bit:
            error = f"ends on scan_out[{end}]"
        if error:
            print(f"error: chain {bit} {error}")
            errors += 1
        else:
            print(f"chain {bit} {length} {inversions}")
    print(f"scan flops {scan_flops} in {top}, {unchained} on no chain")
    if unchained:
        print(f"error: {unchained} scan flops of {top} are on no chain")
        errors += 1
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
