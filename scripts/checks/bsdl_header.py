#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "unit"))
import bsdl_expect  # noqa: E402


def pin(port, index):
    return port if index is None else "%s[%d]" % (port, index)


def header(path):
    ir_length, codes, capture, idcode, boundary_length, cells, _access = bsdl_expect.read(path)
    for name in ("EXTEST", "SAMPLE", "IDCODE", "MBIST", "MBIST_STATUS", "BYPASS"):
        if name not in codes:
            raise bsdl_expect.BsdlError("instruction %s missing" % name)
    if len(capture) != ir_length:
        raise bsdl_expect.BsdlError("INSTRUCTION_CAPTURE %s is not %d bits" % (capture, ir_length))

    lines = [
        "localparam integer BSDL_IR_LENGTH = %d;" % ir_length,
        "localparam [%d:0] BSDL_IR_CAPTURE = %d'b%s;" % (ir_length - 1, ir_length, capture),
        "localparam [31:0] BSDL_IDCODE_VALUE = 32'b%s;" % idcode,
        "localparam integer BSDL_BOUNDARY_LENGTH = %d;" % boundary_length,
    ]
    for name in ("EXTEST", "SAMPLE", "IDCODE", "MBIST", "MBIST_STATUS"):
        lines.append("localparam [%d:0] BSDL_OPCODE_%s = %d'b%s;" % (ir_length - 1, name, ir_length, codes[name][0]))
    lines.append("localparam integer BSDL_BYPASS_COUNT = %d;" % len(codes["BYPASS"]))
    lines.append("reg [%d:0] bsdl_bypass_codes [0:%d];" % (ir_length - 1, len(codes["BYPASS"]) - 1))
    lines.append("initial begin")
    for number, code in enumerate(codes["BYPASS"]):
        lines.append("  bsdl_bypass_codes[%d] = %d'b%s;" % (number, ir_length, code))
    lines.append("end")

    inputs = [number for number in sorted(cells) if cells[number][2] != "output2"]
    outputs = [number for number in sorted(cells) if cells[number][2] == "output2"]
    mask = sum(1 << number for number in outputs)
    lines.append("localparam [%d:0] BSDL_OUTPUT_CELLS = %d'h%x;" % (boundary_length - 1, boundary_length, mask))

    # Input pins take the cells' pattern; output pins are read back into cell order.
    lines.append("task bsdl_drive_inputs(input [%d:0] cells);" % (boundary_length - 1))
    lines.append("  begin")
    for number in inputs:
        port, index, _function = cells[number]
        lines.append("    %s_pattern%s = cells[%d];" % (port, "" if index is None else "[%d]" % index, number))
    lines.append("  end")
    lines.append("endtask")
    lines.append("function [%d:0] bsdl_read_outputs(input dummy);" % (boundary_length - 1))
    lines.append("  begin")
    lines.append("    bsdl_read_outputs = %d'd0;" % boundary_length)
    for number in outputs:
        port, index, _function = cells[number]
        lines.append("    bsdl_read_outputs[%d] = %s;" % (number, pin(port, index)))
    lines.append("  end")
    lines.append("endfunction")
    lines.append("function [8*16-1:0] bsdl_cell_name(input integer number);")
    lines.append("  case (number)")
    for number in sorted(cells):
        port, index, _function = cells[number]
        lines.append('    %d: bsdl_cell_name = "%s";' % (number, pin(port, index)))
    lines.append('    default: bsdl_cell_name = "none";')
    lines.append("  endcase")
    lines.append("endfunction")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bsdl_header.py BSDL HEADER")
    try:
        text = header(sys.argv[1])
    except (bsdl_expect.BsdlError, OSError) as error:
        print("FAIL bsdl: %s" % error)
        return 1
    with open(sys.argv[2], "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
