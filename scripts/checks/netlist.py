import re


class NetlistError(Exception):
    pass


# LIBERTY
def read_liberty(paths):
    """Returns for each cell its pin directions and functions, its clock pins and its kind."""
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError("cannot read %s: %s" % (path, error))
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
        if not starts:
            raise NetlistError("no cell in %s" % path)
        for number, match in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            cells[match.group(1)] = liberty_cell(text[match.end():end])
    return cells


def liberty_cell(body):
    pins = {}
    for match in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
        following = body[match.end():match.end() + 400]
        direction = re.search(r'direction\s*:\s*"?(\w+)"?', following)
        function = re.search(r'function\s*:\s*"([^"]*)"', following)
        pins[match.group(1)] = {"direction": direction.group(1) if direction else "unknown",
                                "function": function.group(1).replace(" ", "") if function else None}
    clocks = re.findall(r'\b(?:clocked_on|enable)\s*:\s*"\(?!?(\w+)', body)
    gate_output = re.findall(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(?:(?!\n\s*pin\s*\().)*?clock_gate_out_pin\s*:\s*true',
                             body, re.S)
    if "clock_gating_integrated_cell" in body:
        kind = "gate"
    elif re.search(r'\n\s*(ff|latch)\s*\(', body):
        kind = "sequential"
    else:
        inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
        outputs = [pin for pin in pins.values() if pin["direction"] == "output"]
        function = (outputs[0]["function"] or "").replace("(", "").replace(")", "") if len(outputs) == 1 else None
        if len(inputs) == 1 and function in (inputs[0], "!" + inputs[0]):
            kind = "buffer"
        else:
            kind = "logic"
    return {"pins": pins, "clocks": sorted(set(clocks)), "gate_outputs": gate_output, "kind": kind}


# STRUCTURAL VERILOG
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    return TOKEN.findall(text)


class Netlist:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError("cannot read %s: %s" % (path, error))
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.sources = {}
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.module = None
        source = None
        for statement in split_statements(text):
            attributes = re.findall(r"\(\*(.*?)\*\)", statement, re.S)
            statement = re.sub(r"\(\*.*?\*\)", " ", statement, flags=re.S).strip()
            for attribute in attributes:
                found = re.search(r'src\s*=\s*"([^"]*)"', attribute)
                if found:
                    source = found.group(1)
            if not statement:
                continue
            self.statement(statement, source)
            source = None
        if self.module is None:
            raise NetlistError("no module in %s" % path)

    def statement(self, statement, source):
        words = tokens(statement)
        head = words[0]
        if head == "module":
            if self.module is not None:
                raise NetlistError("more than one module; the check reads a flat netlist")
            self.module = words[1]
        elif head in ("endmodule",):
            return
        elif head in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            self.declaration(head, words[1:])
        elif head == "assign":
            equals = words.index("=")
            left = self.bits(words[1:equals])
            right = self.bits(words[equals + 1:])
            if len(left) != len(right):
                raise NetlistError("assign of %d bits to %d: %s" % (len(right), len(left), statement[:120]))
            for target, value in zip(left, right):
                self.aliases[target] = value
        elif re.fullmatch(r"\\?[\w$]+", head) and len(words) > 2 and "(" in words:
            self.instance(words, source, statement)
        else:
            raise NetlistError("cannot read statement: %s" % statement[:120])

    def declaration(self, kind, words):
        width = None
        if words and words[0] == "[":
            close = words.index("]")
            high, low = int(words[1]), int(words[3])
            width = (high, low)
            words = words[close + 1:]
        for word in words:
            if word == ",":
                continue
            name = word.lstrip("\\")
            if width is not None:
                self.widths[name] = width
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind

    def instance(self, words, source, statement):
        cell = words[0].lstrip("\\")
        position = 1
        if words[position] == "#":
            raise NetlistError("parameterised instance: %s" % statement[:120])
        name = words[position].lstrip("\\")
        position += 2
        connections = {}
        while position < len(words):
            if words[position] == ".":
                pin = words[position + 1]
                depth = 0
                start = position + 3
                index = start
                while True:
                    if words[index] == "(":
                        depth += 1
                    elif words[index] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    index += 1
                connections[pin] = self.bits(words[start:index])
                position = index + 1
            else:
                position += 1
        self.instances[name] = {"cell": cell, "pins": connections, "source": source}

    def bits(self, words):
        """Returns the single-bit nets of an expression, most significant first."""
        if not words:
            return []
        if words[0] == "{":
            result = []
            part = []
            depth = 0
            for word in words[1:-1]:
                if word == "{":
                    depth += 1
                elif word == "}":
                    depth -= 1
                if word == "," and depth == 0:
                    result += self.bits(part)
                    part = []
                else:
                    part.append(word)
            return result + self.bits(part)
        if re.fullmatch(r"\d+'[sS]?[bBoOdDhH].*", words[0]):
            size, value = re.match(r"(\d+)'[sS]?([bBoOdDhH].*)", words[0]).groups()
            return ["constant"] * int(size)
        name = words[0].lstrip("\\")
        if len(words) == 1:
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            return [name]
        if words[1] == "[" and words[3] == "]":
            return ["%s[%s]" % (name, words[2])]
        if words[1] == "[" and words[3] == ":":
            high, low = int(words[2]), int(words[4])
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        raise NetlistError("cannot read expression: %s" % " ".join(words)[:120])

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def split_statements(text):
    statement = []
    for part in re.split(r"(;|\bendmodule\b)", text):
        if part == ";":
            yield "".join(statement)
            statement = []
        elif part == "endmodule":
            yield "".join(statement)
            yield "endmodule"
            statement = []
        else:
            statement.append(part)
    if "".join(statement).strip():
        yield "".join(statement)
