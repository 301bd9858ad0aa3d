import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.instances = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def join(tokens):
    return "".join(t[1:] if t.startswith("\\") else t for t in tokens)


def width(tokens):
    if tokens and tokens[0] == "[":
        close = tokens.index("]")
        msb, lsb = int(tokens[1]), int(tokens[3])
        return abs(msb - lsb) + 1, min(msb, lsb), tokens[close + 1:]
    return 1, None, tokens


def read(path, top=None):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    module = None
    statement = []
    for token in tokens:
        if token == "endmodule" and not statement:
            module = None
            continue
        statement.append(token)
        if token != ";":
            continue
        head = statement[0]
        body = statement[1:-1]
        statement = []
        if head == "module":
            module = body[0]
            if netlist.top is None or module == top:
                netlist.__init__()
                netlist.top = module
            continue
        if module != netlist.top:
            continue
        if head in ("input", "output", "inout"):
            size, low, names = width(body)
            for name in join(names).split(","):
                netlist.ports[name] = (head, size, low)
        elif head == "assign":
            equal = body.index("=")
            left, right = join(body[:equal]), join(body[equal + 1:])
            if left != right and "{" not in left + right:
                netlist.alias[left] = right
        elif head not in KEYWORDS:
            pins = {}
            index = 2
            while index < len(body):
                if body[index] == ".":
                    depth = 0
                    start = index + 3
                    end = start
                    while depth or body[end] != ")":
                        depth += {"(": 1, ")": -1}.get(body[end], 0)
                        end += 1
                    pins[body[index + 1]] = join(body[start:end])
                    index = end
                index += 1
            netlist.instances[join([body[0]])] = (head, pins)
    if netlist.top is None or (top and netlist.top != top):
        raise ValueError(f"{path}: no module {top or ''}")
    return netlist
