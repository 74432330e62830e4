#!/usr/bin/env python3
import re
import sys

# Under Verilator the kit's flops stand still, since their delayed_* nets, which only the specify
# block's timing checks drive, stay undriven. The copy drives them from their pins, drops the
# specify blocks and gives the flops 100 ps from clock to Q, without which a flop behind a clock
# gate takes its neighbour's new value.
source, output = sys.argv[1], sys.argv[2]
text = open(source).read()


def drive(match):
    names = [name.strip() for name in match.group(1).split(",")]
    return "\n".join("\twire %s = %s;" % (name, name[len("delayed_"):]) for name in names)


text, wires = re.subn(r"^\s*wire (delayed_[^;]*);", drive, text, flags=re.M)
text, blocks = re.subn(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
text, outputs = re.subn(r"^(\s*)buf \((Q|Q_N), ", r"\1buf #0.1 (\2, ", text, flags=re.M)
if wires < 12 or blocks < 80 or outputs < 16:
    sys.exit("verilator_cells: unexpected model file (%d delayed nets, %d specify blocks, %d flop outputs)" % (
        wires, blocks, outputs))
open(output, "w").write(text)
