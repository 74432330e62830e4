#!/usr/bin/env python3
import re
import sys

TAP_PINS = {"tck", "tms", "tdi", "tdo", "trst_n"}
CORE = "u_chip.u_core"


class BsdlError(Exception):
    pass


def strip_comments(text):
    return "\n".join(line.split("--", 1)[0] for line in text.splitlines())


def attribute(text, name):
    """Returns the value of an entity attribute: concatenated strings, or the bare value."""
    match = re.search(r"attribute\s+%s\s+of\s+\w+\s*:\s*entity\s+is\s+(.*?);" % name, text, re.S | re.I)
    if not match:
        raise BsdlError("attribute %s missing" % name)
    value = match.group(1)
    strings = re.findall(r'"([^"]*)"', value)
    if strings:
        return "".join(strings)
    return value.strip()


def ports(text):
    match = re.search(r"\bport\s*\((.*?)\)\s*;\s*use\b", text, re.S | re.I)
    if not match:
        raise BsdlError("port list missing")
    result = {}
    for declaration in match.group(1).split(";"):
        declaration = declaration.strip()
        if not declaration:
            continue
        found = re.match(r"(\w+)\s*:\s*(in|out|inout|buffer|linkage)\s+(bit_vector\s*\(\s*(\d+)\s+to\s+(\d+)\s*\)|bit)$",
                         declaration, re.I)
        if not found:
            raise BsdlError("cannot read port declaration '%s'" % declaration)
        name, direction, kind, low, high = found.groups()
        width = None if kind.lower() == "bit" else int(high) - int(low) + 1
        if width is not None and int(low) != 0:
            raise BsdlError("port %s does not start at index 0" % name)
        result[name] = (direction.lower(), width)
    return result


def pin_map(text):
    match = re.search(r"constant\s+\w+\s*:\s*PIN_MAP_STRING\s*:=\s*(.*?);", text, re.S | re.I)
    if not match:
        raise BsdlError("PIN_MAP_STRING missing")
    body = "".join(re.findall(r'"([^"]*)"', match.group(1)))
    entries = re.findall(r"(\w+)\s*:\s*(\([^)]*\)|\w+)", body)
    return {name: [pin.strip() for pin in pins.strip("()").split(",")] for name, pins in entries}


def opcodes(text, length):
    body = attribute(text, "INSTRUCTION_OPCODE")
    result = {}
    for name, codes in re.findall(r"(\w+)\s*\(([^)]*)\)", body):
        values = [code.strip() for code in codes.split(",")]
        for code in values:
            if not re.fullmatch(r"[01]{%d}" % length, code):
                raise BsdlError("opcode %s of %s is not %d bits" % (code, name, length))
        result[name.upper()] = values
    return result


def boundary_cells(text, length, port_list):
    body = attribute(text, "BOUNDARY_REGISTER")
    cells = re.findall(r"(\d+)\s*\(\s*(\w+)\s*,\s*(\w+)(?:\s*\(\s*(\d+)\s*\))?\s*,\s*(\w+)\s*,\s*(\w+)\s*\)", body)
    if len(cells) != length:
        raise BsdlError("BOUNDARY_REGISTER has %d cells, BOUNDARY_LENGTH says %d" % (len(cells), length))
    result = {}
    for number, cell, port, index, function, _safe in cells:
        number = int(number)
        if number in result:
            raise BsdlError("cell %d listed twice" % number)
        if port not in port_list:
            raise BsdlError("cell %d names unknown port %s" % (number, port))
        direction, width = port_list[port]
        if (width is None) != (index == ""):
            raise BsdlError("cell %d indexes port %s wrongly" % (number, port))
        if width is not None and int(index) >= width:
            raise BsdlError("cell %d index %s beyond port %s" % (number, index, port))
        function = function.lower()
        if function in ("input", "clock"):
            if cell != "BC_4" or direction != "in":
                raise BsdlError("cell %d: %s %s on %s port %s" % (number, cell, function, direction, port))
        elif function == "output2":
            if cell != "BC_1" or direction != "out":
                raise BsdlError("cell %d: %s %s on %s port %s" % (number, cell, function, direction, port))
        else:
            raise BsdlError("cell %d has function %s" % (number, function))
        result[number] = (port, None if index == "" else int(index), function)
    if sorted(result) != list(range(length)):
        raise BsdlError("cells are not numbered 0 to %d" % (length - 1))
    return result


def register_lengths(text):
    body = attribute(text, "REGISTER_ACCESS")
    result = {}
    for register, size, instructions in re.findall(r"(\w+)\s*(?:\[(\d+)\])?\s*\(([^)]*)\)", body):
        for instruction in instructions.split(","):
            result[instruction.strip().upper()] = (register.upper(), int(size) if size else None)
    return result


def read(path):
    text = strip_comments(open(path).read())
    port_list = ports(text)
    pins = pin_map(text)
    for port, (_direction, width) in port_list.items():
        if port not in pins:
            raise BsdlError("port %s missing from the pin map" % port)
        if len(pins[port]) != (width or 1):
            raise BsdlError("port %s maps %d pins" % (port, len(pins[port])))

    ir_length = int(attribute(text, "INSTRUCTION_LENGTH"))
    codes = opcodes(text, ir_length)
    capture = attribute(text, "INSTRUCTION_CAPTURE")
    idcode = re.sub(r"\s", "", attribute(text, "IDCODE_REGISTER"))
    if not re.fullmatch(r"[01]{32}", idcode) or idcode[-1] != "1":
        raise BsdlError("IDCODE_REGISTER is not 32 bits ending in 1")
    boundary_length = int(attribute(text, "BOUNDARY_LENGTH"))
    cells = boundary_cells(text, boundary_length, port_list)
    access = register_lengths(text)

    covered = {(port, index) for port, index, _function in cells.values()}
    compliance = set(re.findall(r"\w+", attribute(text, "COMPLIANCE_PATTERNS").split(")")[0]))
    for port, (_direction, width) in port_list.items():
        if port in TAP_PINS or port in compliance:
            continue
        for index in ([None] if width is None else range(width)):
            if (port, index) not in covered:
                raise BsdlError("port %s%s has no boundary cell" % (port, "" if index is None else "(%d)" % index))

    all_codes = [format(value, "0%db" % ir_length) for value in range(2 ** ir_length)]
    listed = [code for values in codes.values() for code in values]
    for code in all_codes:
        if code not in listed:
            raise BsdlError("opcode %s is not listed" % code)

    return ir_length, codes, capture, idcode, boundary_length, cells, access


def signal(port, index):
    return port if index is None else "%s[%d]" % (port, index)


def header(path):
    ir_length, codes, capture, idcode, boundary_length, cells, access = read(path)
    lines = []
    lines.append("localparam integer BSDL_IR_LENGTH = %d;" % ir_length)
    lines.append("localparam [%d:0] BSDL_IR_CAPTURE = %d'b%s;" % (ir_length - 1, ir_length, capture))
    lines.append("localparam [31:0] BSDL_IDCODE = 32'b%s;" % idcode)
    lines.append("localparam integer BSDL_BOUNDARY_LENGTH = %d;" % boundary_length)
    for name in ("EXTEST", "SAMPLE", "PRELOAD", "IDCODE", "BYPASS", "MBIST", "MBIST_STATUS", "STATUS"):
        if name not in codes:
            raise BsdlError("instruction %s missing" % name)
        lines.append("localparam [%d:0] BSDL_OPCODE_%s = %d'b%s;" % (ir_length - 1, name, ir_length, codes[name][0]))
    bypass = 0
    for code in codes["BYPASS"]:
        bypass |= 1 << int(code, 2)
    lines.append("localparam [%d:0] BSDL_BYPASS_CODES = %d'h%x;" % (2 ** ir_length - 1, 2 ** ir_length, bypass))
    for name in ("STATUS", "MBIST_STATUS"):
        if name not in access or access[name][1] is None:
            raise BsdlError("REGISTER_ACCESS gives no length for %s" % name)
        lines.append("localparam integer BSDL_%s_LENGTH = %d;" % (name, access[name][1]))
    outputs = 0
    for number, (_port, _index, function) in cells.items():
        if function == "output2":
            outputs |= 1 << number
    lines.append("localparam [%d:0] BSDL_OUTPUT_CELLS = %d'h%x;" % (boundary_length - 1, boundary_length, outputs))

    # Pin and core-side value of each cell
    lines.append("function bsdl_pin;")
    lines.append("  input integer number;")
    lines.append("  case (number)")
    for number in sorted(cells):
        port, index, _function = cells[number]
        lines.append("    %d: bsdl_pin = %s;" % (number, signal(port, index)))
    lines.append("    default: bsdl_pin = 1'bx;")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("function bsdl_core;")
    lines.append("  input integer number;")
    lines.append("  case (number)")
    for number in sorted(cells):
        port, index, function = cells[number]
        source = signal(port, index) if function != "output2" else "%s.%s" % (CORE, signal(port, index))
        lines.append("    %d: bsdl_core = %s;" % (number, source))
    lines.append("    default: bsdl_core = 1'bx;")
    lines.append("  endcase")
    lines.append("endfunction")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bsdl_expect.py BSDL HEADER")
    try:
        text = header(sys.argv[1])
    except (BsdlError, OSError) as error:
        sys.exit("bsdl: %s" % error)
    with open(sys.argv[2], "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
