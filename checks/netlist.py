# Reader of flat Verilog netlists as written by yosys and OpenROAD
import re

token_pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\[[^\]]*\]|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a net or port, most significant first."""
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expression_bits(module, tokens):
    """Bit names of one connection or assign expression, most significant first."""
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        if re.match(r"\d+'[bB]", token):
            bits += ["1'b" + digit for digit in token.split("'")[1][1:].replace("_", "")]
        elif token.startswith("\\"):
            bits.append(token)
        elif index + 1 < len(tokens) and tokens[index + 1].startswith("["):
            select = tokens[index + 1][1:-1]
            if ":" in select:
                msb, lsb = (int(value) for value in select.split(":"))
                step = -1 if msb >= lsb else 1
                bits += [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
            else:
                bits.append(f"{token}[{select.strip()}]")
            index += 1
        else:
            bits += module.bits(token)
        index += 1
    return bits


def read(path):
    """Modules of a netlist file, by name."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    module = None
    for statement in text.split(";"):
        tokens = token_pattern.findall(statement)
        while tokens and tokens[0] == "endmodule":
            tokens = tokens[1:]
            module = None
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword == "module":
            module = Module(tokens[1])
            modules[module.name] = module
        elif module is None:
            continue
        elif keyword in ("input", "output", "inout", "wire"):
            names = [token for token in tokens[1:] if token not in (",", "wire", "reg", "signed")]
            width = None
            if names and names[0].startswith("["):
                msb, lsb = (int(value) for value in names[0][1:-1].split(":"))
                width = (msb, lsb)
                names = names[1:]
            for name in names:
                if width:
                    module.widths[name] = width
                if keyword != "wire":
                    module.ports[name] = keyword
        elif keyword == "assign":
            equals = tokens.index("=")
            left = expression_bits(module, tokens[1:equals])
            right = expression_bits(module, tokens[equals + 1:])
            module.assigns += list(zip(left, right))
        elif len(tokens) > 2 and tokens[2] == "(" or len(tokens) > 3 and tokens[1] == "#":
            master, name = tokens[0], tokens[1]
            pins = {}
            body = tokens[3:-1]
            depth = 0
            pin = None
            current = []
            for token in body:
                if token == "." and depth == 0:
                    continue
                if token == "(":
                    depth += 1
                    if depth == 1:
                        current = []
                        continue
                if token == ")":
                    depth -= 1
                    if depth == 0:
                        pins[pin] = expression_bits(module, current)
                        continue
                if depth == 0 and token != ",":
                    pin = token
                elif depth > 0:
                    current.append(token)
            module.instances.append((master, name, pins))
    return modules


def output_pins(path):
    """Output pin names of every module in a model file, by module name."""
    with open(path) as handle:
        text = handle.read()
    outputs = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
        declared = re.findall(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", match.group(3))
        declared += re.findall(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2))
        outputs[match.group(1)] = {name.strip() for names in declared for name in names.split(",")}
    return outputs
