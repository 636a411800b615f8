import gzip
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SIMPLE_PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)?\s*\)")
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")
CONSTANT = "'const"


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as stream:
        return stream.read()


def bit_names(name, width_range):
    if width_range is None:
        return [name]
    msb, lsb = width_range
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


class Module:
    def __init__(self, name, port_order):
        self.name = name
        self.port_order = port_order
        self.ranges = {}
        self.directions = {}
        self.instances = []       # (cell, name, {pin: [bit, ...]})
        self.assigns = []         # (left bits, right bits)

    def port_bits(self, port):
        return bit_names(port, self.ranges.get(port))


# Bits of an expression, most significant first. A bare vector name stands for
# all of its bits, and a constant for one placeholder bit per bit.
def expression_bits(tokens, ranges):
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
            continue
        if token[0].isdigit():
            if "'" in token:
                bits.extend([CONSTANT] * int(token.split("'")[0]))
            position += 1
            continue
        name = token[1:] if token.startswith("\\") else token
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            close = tokens.index("]", position)
            inside = tokens[position + 2:close]
            if ":" in inside:
                msb, lsb = int(inside[0]), int(inside[2])
                bits.extend(bit_names(name, (msb, lsb)))
            else:
                bits.append(f"{name}[{inside[0]}]")
            position = close + 1
            continue
        bits.extend(bit_names(name, ranges.get(name)))
        position += 1
    return bits


def parse_instance(statement, ranges):
    head = re.match(r"\s*(\\\S+|[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*\(", statement, re.S)
    if not head:
        return None
    cell, name = head.group(1), head.group(2).lstrip("\\")
    body = statement[head.end():statement.rstrip().rfind(")")]
    pins = {}
    if not any(mark in body for mark in "{':"):
        for pin, net in SIMPLE_PIN.findall(body):
            pins[pin] = expression_bits(TOKEN.findall(net), ranges) if net else []
        return cell, name, pins
    for part in re.finditer(r"\.(\w+)\s*\(", body):
        depth = 1
        end = part.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(body[end], 0)
            end += 1
        pins[part.group(1)] = expression_bits(TOKEN.findall(body[part.end():end - 1]), ranges)
    return cell, name, pins


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        module = None
        for statement in text.split(";"):
            statement = statement.strip()
            while statement.startswith("endmodule"):
                if module:
                    modules[module.name] = module
                module = None
                statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            keyword = re.split(r"[\s\[(#]", statement, 1)[0]
            if keyword == "module":
                found = re.match(r"module\s+(\\\S+|[\w$]+)\s*(?:\((.*)\))?", statement, re.S)
                ports = [word.lstrip("\\") for word in re.findall(r"\\\S+|[\w$]+", found.group(2) or "")]
                module = Module(found.group(1).lstrip("\\"), ports)
            elif module is None:
                continue
            elif keyword in DECLARATIONS:
                found = re.match(r"(\w+)\s*(?:reg\s+|wire\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?(.*)", statement, re.S)
                width_range = (int(found.group(2)), int(found.group(3))) if found.group(2) else None
                for word in re.findall(r"\\\S+|[\w$]+", found.group(4)):
                    name = word.lstrip("\\")
                    if width_range:
                        module.ranges[name] = width_range
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                module.assigns.append((expression_bits(TOKEN.findall(left), module.ranges),
                                       expression_bits(TOKEN.findall(right), module.ranges)))
            else:
                instance = parse_instance(statement, module.ranges)
                if instance:
                    module.instances.append(instance)
    return modules


def top_modules(modules):
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    return [name for name in modules if name not in used]


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


# Cells that hold state, by the groups that Liberty gives them.
def read_sequential_cells(paths):
    cells = set()
    for path in paths:
        cell = None
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)|\b(ff|latch|statetable|memory)\s*\(",
                                 read_text(path)):
            if match.group(1):
                cell = match.group(1)
            elif cell:
                cells.add(cell)
    return cells
