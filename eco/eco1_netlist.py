import json
import os
import re
import sys

import odb

start_path = os.environ["ECO1_START"]
netlist_path = os.environ["ECO1_NETLIST"]
output_path = os.environ["ECO1_OUTPUT"]
changes_path = os.environ["ECO1_CHANGES"]
frozen_path = os.environ["ECO1_FROZEN"]
edits_path = os.environ["ECO1_EDITS"]
register_patterns = os.environ["ECO1_REGISTERS"].split()


def stop(message):
    print(f"ECO1 NETLIST ERROR {message}", flush=True)
    sys.exit(1)


# START DATABASE
db = odb.dbDatabase.create()
odb.read_db(db, start_path)
block = db.getChip().getBlock()
masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}

# PATCHED NETLIST
with open(netlist_path) as stream:
    design = json.load(stream)
module = design["modules"]["phdp_chip"]
cells = module["cells"]
drivers = {}
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"][port] != "input":
            for bit in bits:
                drivers[bit] = (name, port)
port_bits = {}
for name, port in module["ports"].items():
    for index, bit in enumerate(port["bits"]):
        port_bits[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbp|dllr|dlh|slgcp|lgcp|sdfbbp|dfrbpq|sdfrbpq)")
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)")
FLOPS = re.compile(r"^sg13g2_s?dfrbpq?_")


def family(master_name):
    match = re.match(r"^(sg13g2_\w+?)_(\d+)$", master_name)
    return match.group(1) if match else master_name


def is_boundary(cell_type):
    # Registers, pads, macros and clock gates keep their names in both netlists, so the cones stop there.
    return bool(SEQUENTIAL.match(cell_type)) or cell_type.startswith("sg13g2_IOPad") or cell_type.startswith("RM_IHPSG13")


def base_name(name):
    return name.split("$")[0]


# The database escapes the brackets of instance and net names; ports keep them plain.
def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def is_diode(iterm):
    return iterm.getInst().getMaster().getType() == "CORE_ANTENNACELL"


def start_inst(name):
    return block.findInst(escaped(name))


# CANONICAL NETS
# A net behind buffers and delay cells counts as its source, so that a gate of the patched netlist can
# take an existing gate whose inputs were buffered by repair.
def canonical(net):
    seen = 0
    while net is not None and seen < 50:
        source = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal() and BUFFERS.match(iterm.getInst().getMaster().getName()):
                source = iterm.getInst()
        if source is None:
            return net
        inputs = [iterm for iterm in source.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1 or inputs[0].getNet() is None:
            return net
        net = inputs[0].getNet()
        seen += 1
    return net


def signal_iterms(inst, direction):
    test = (lambda iterm: iterm.isInputSignal()) if direction == "input" else (lambda iterm: iterm.isOutputSignal())
    return [iterm for iterm in inst.getITerms() if test(iterm)]


gate_index = {}
for inst in block.getInsts():
    master_name = inst.getMaster().getName()
    if inst.getMaster().getType() != "CORE" or is_boundary(master_name) or BUFFERS.match(master_name):
        continue
    outputs = signal_iterms(inst, "output")
    if len(outputs) != 1 or outputs[0].getNet() is None:
        continue
    key = [family(master_name)]
    for iterm in sorted(signal_iterms(inst, "input"), key=lambda iterm: iterm.getMTerm().getName()):
        if iterm.getNet() is None:
            key = None
            break
        key.append((iterm.getMTerm().getName(), canonical(iterm.getNet()).getId()))
    if key is not None:
        gate_index.setdefault(tuple(key), outputs[0].getNet())

# CHANGED REGISTERS
# A register belongs to a listed name if it is that register, a bit of it or inside that instance.
def listed(name, register):
    stem = base_name(name)
    return stem == register or stem.startswith(register + "[") or stem.startswith(register + ".")


changed = sorted(name for name, cell in cells.items()
                 if SEQUENTIAL.match(cell["type"]) and any(listed(name, register) for register in register_patterns))
for register in register_patterns:
    if not any(listed(name, register) for name in changed):
        stop(f"{register} matches no register of the patched netlist")

# EDITS
# Every change to the database is also written as a Tcl command, so that the ECO stage can make the same
# changes in its own session after the incremental global route has started and so sees each net change.
edits = []


def connect(inst, port, net):
    inst.findITerm(port).connect(net)
    edits.append(f"eco_connect {{{inst.getName()}}} {port} {{{net.getName()}}}")


def disconnect(inst, port):
    inst.findITerm(port).disconnect()
    edits.append(f"eco_disconnect {{{inst.getName()}}} {port}")


def destroy_inst(inst):
    edits.append(f"eco_remove {{{inst.getName()}}}")
    odb.dbInst_destroy(inst)


def destroy_net(net):
    edits.append(f"eco_remove_net {{{net.getName()}}}")
    odb.dbNet_destroy(net)


# CONE COPY
mapped = {}
created_insts = []
created_nets = []
reused_gates = 0
counter = [0]


def new_name(prefix):
    counter[0] += 1
    return f"eco1_{prefix}_{counter[0]}"


def new_net():
    net = odb.dbNet_create(block, new_name("net"))
    edits.append(f"eco_net {{{net.getName()}}}")
    created_nets.append(net)
    return net


def create_cell(cell_type, name=None):
    master = masters.get(cell_type)
    if master is None:
        stop(f"no master {cell_type}")
    inst = odb.dbInst_create(block, master, name or new_name("cell"))
    edits.append(f"eco_inst {cell_type} {{{inst.getName()}}}")
    created_insts.append(inst)
    return inst


def tie(value):
    inst = create_cell("sg13g2_tiehi" if value == "1" else "sg13g2_tielo")
    net = new_net()
    connect(inst, "L_HI" if value == "1" else "L_LO", net)
    return net


def net_of(bit):
    if bit in ("0", "1"):
        return tie(bit)
    if bit in mapped:
        return mapped[bit]
    if bit in port_bits:
        bterm = block.findBTerm(port_bits[bit])
        if bterm is None or bterm.getNet() is None:
            stop(f"port {port_bits[bit]} missing in the start database")
        mapped[bit] = bterm.getNet()
        return mapped[bit]
    if bit not in drivers:
        stop(f"bit {bit} has no driver")
    name, port = drivers[bit]
    cell = cells[name]
    if cell["type"] in ("sg13g2_tiehi", "sg13g2_tielo"):
        return tie("1" if cell["type"] == "sg13g2_tiehi" else "0")
    if is_boundary(cell["type"]):
        inst = start_inst(name)
        if inst is None:
            stop(f"cone boundary {name} missing in the start database")
        iterm = inst.findITerm(port)
        if iterm is None or iterm.getNet() is None:
            stop(f"{inst.getName()}/{port} has no net in the start database")
        mapped[bit] = iterm.getNet()
        return mapped[bit]
    return gate_output(name, bit)


def gate_output(name, bit):
    global reused_gates
    cell = cells[name]
    inputs = {}
    for port, bits in cell["connections"].items():
        if cell["port_directions"][port] == "input":
            inputs[port] = net_of(bits[0])
    key = [family(cell["type"])] + sorted((port, canonical(net).getId()) for port, net in inputs.items())
    existing = gate_index.get(tuple(key))
    if existing is not None:
        reused_gates += 1
        mapped[bit] = existing
        return existing
    inst = create_cell(cell["type"])
    for port, net in inputs.items():
        connect(inst, port, net)
    output = new_net()
    outputs = [port for port in cell["connections"] if cell["port_directions"][port] != "input"]
    if len(outputs) != 1:
        stop(f"{name} has {len(outputs)} outputs")
    connect(inst, outputs[0], output)
    mapped[bit] = output
    key_inputs = sorted((port, canonical(net).getId()) for port, net in inputs.items())
    gate_index[tuple([family(cell["type"])] + key_inputs)] = output
    return output


# New registers come first, with their outputs, so that the cones find them.
new_registers = []
for name in changed:
    if start_inst(name) is None:
        cell = cells[name]
        register = create_cell(cell["type"], escaped(name))
        new_registers.append((name, register))
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "input":
                mapped[bits[0]] = new_net()
                connect(register, port, mapped[bits[0]])

sys.setrecursionlimit(100000)
rewired = []
old_nets = []
for name in changed:
    cell = cells[name]
    inst = start_inst(name)
    if any(register.getName() == inst.getName() for name, register in new_registers):
        continue
    data_ports = [port for port in cell["connections"] if cell["port_directions"][port] == "input" and port not in ("CLK", "RESET_B")]
    for port in data_ports:
        net = net_of(cell["connections"][port][0])
        iterm = inst.findITerm(port)
        if iterm.getNet() is not None and canonical(iterm.getNet()).getId() == canonical(net).getId():
            continue
        if iterm.getNet() is not None:
            old_nets.append(iterm.getNet().getName())
        disconnect(inst, port)
        connect(inst, port, net)
        rewired.append(f"{inst.getName()}/{port}")

# NEW REGISTERS
# A new register takes its clock from a start register that has the same clock net in the patched netlist.
# The ECO stage moves it to the nearest of them once the new register is placed.
clock_peers = {}
for name, register in new_registers:
    cell = cells[name]
    clock_bit = cell["connections"]["CLK"][0]
    peers = []
    for other in sorted(cells):
        other_cell = cells[other]
        if other in changed or not FLOPS.match(other_cell["type"]):
            continue
        if other_cell["connections"].get("CLK", [None])[0] != clock_bit:
            continue
        other_inst = start_inst(other)
        if other_inst is not None and other_inst.findITerm("CLK").getNet() is not None:
            peers.append(other_inst)
    if not peers:
        stop(f"no start register shares the clock of {name}")
    clock_peers[register.getName()] = [peer.getName() for peer in peers]
    connect(register, "CLK", peers[0].findITerm("CLK").getNet())
    for port, bits in cell["connections"].items():
        if port != "CLK" and cell["port_directions"][port] == "input":
            connect(register, port, net_of(bits[0]))

# DEAD LOGIC
# The old cones' gates and the delay cells in front of the rewired pins now drive nothing.
# Diodes on a dead net go with it. A net that only lost a load keeps its driver and is routed again.
def loads_of(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal() and not is_diode(iterm)]


removed = []
shortened = set()
queue = list(old_nets)
while queue:
    name = queue.pop()
    net = block.findNet(name)
    if net is None:
        continue
    if loads_of(net) or net.getBTerms():
        shortened.add(name)
        continue
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        master_name = inst.getMaster().getName()
        if is_diode(iterm):
            removed.append(inst.getName())
            destroy_inst(inst)
            continue
        if inst.getMaster().getType() != "CORE" or is_boundary(master_name):
            continue
        if any(other.getNet() is not None and loads_of(other.getNet()) for other in signal_iterms(inst, "output")):
            continue
        inputs = [other.getNet().getName() for other in signal_iterms(inst, "input") if other.getNet() is not None]
        removed.append(inst.getName())
        destroy_inst(inst)
        queue.extend(inputs)
    net = block.findNet(name)
    if net is not None and not net.getITerms() and not net.getBTerms():
        destroy_net(net)

# RECORD
touched = set()
for inst in created_insts:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND"):
            touched.add(iterm.getNet().getName())
for pin in rewired:
    inst_name, port = pin.rsplit("/", 1)
    touched.add(block.findInst(inst_name).findITerm(port).getNet().getName())
touched.update(name for name in shortened if block.findNet(name) is not None)
with open(changes_path, "w") as stream:
    for inst in created_insts:
        stream.write(f"new {{{inst.getName()}}} {inst.getMaster().getName()}\n")
    for name in removed:
        stream.write(f"removed {{{name}}}\n")
    for pin in rewired:
        stream.write(f"rewired {{{pin}}}\n")
    for register, peers in clock_peers.items():
        stream.write(f"clock {{{register}}} " + " ".join(f"{{{peer}}}" for peer in peers) + "\n")
    for name in sorted(touched):
        stream.write(f"net {{{name}}}\n")
    for name in sorted(shortened):
        if block.findNet(name) is not None:
            stream.write(f"shortened {{{name}}}\n")

# The removed cells are the frozen placement's exceptions, for the ECO's sign-off configuration to include.
with open(frozen_path, "w") as stream:
    stream.write("[frozen]\n")
    stream.write("except = [" + ", ".join(json.dumps(name) for name in removed) + "]\n")
    stream.write('reason = "the gates, buffers and delay cells of the old cones of the registers that read the stale flag, '
                 'which drive nothing once the patched cones drive those registers, and the diodes on their nets"\n')

with open(edits_path, "w") as stream:
    stream.write("\n".join(edits) + "\n")

print(f"ECO1 NETLIST changed registers {len(changed)}, rewired pins {len(rewired)}, new registers {len(new_registers)}")
print(f"ECO1 NETLIST new cells {len(created_insts)}, reused gates {reused_gates}, removed cells {len(removed)}, touched nets {len(touched)}")
odb.write_db(db, output_path)
