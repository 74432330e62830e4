import json
import os
import random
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
liberty_path = os.environ["ECO1_CELL_LIBERTY"]
held_ports = os.environ["ECO1_HELD_PORTS"].split()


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
            for index, bit in enumerate(bits):
                drivers[bit] = (name, port if len(bits) == 1 else f"{port}[{index}]")
port_bits = {}
for name, port in module["ports"].items():
    for index, bit in enumerate(port["bits"]):
        port_bits[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbp|dllr|dlh|slgcp|lgcp|sdfbbp|dfrbpq|sdfrbpq)")
FLOPS = re.compile(r"^sg13g2_s?dfrbpq?_")
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)")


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


def signal_iterms(inst, direction):
    test = (lambda iterm: iterm.isInputSignal()) if direction == "input" else (lambda iterm: iterm.isOutputSignal())
    return [iterm for iterm in inst.getITerms() if test(iterm)]


# TWINS
# Registers, pads and macros keep their names in both netlists, but synthesis numbers the cells that it
# names itself afresh. Such a cell's twin in the database drives the net of the same public name.
public_names = {}
for name, net in module["netnames"].items():
    if "$" not in name and not name.startswith("_"):
        for bit in net["bits"]:
            public_names.setdefault(bit, []).append(name)


def twin_of(name):
    cell = cells[name]
    if not name.startswith("_"):
        return start_inst(name)
    for port, bits in cell["connections"].items():
        if cell["port_directions"][port] == "input":
            continue
        for net_name in public_names.get(bits[0], []):
            net = block.findNet(escaped(net_name))
            if net is None:
                continue
            for iterm in net.getITerms():
                if iterm.isOutputSignal() and iterm.getMTerm().getName() == port \
                        and is_boundary(iterm.getInst().getMaster().getName()):
                    return iterm.getInst()
    return None


twins = {}
for name, cell in cells.items():
    if is_boundary(cell["type"]):
        twin = twin_of(name)
        if twin is not None:
            twins[name] = twin


# CELL FUNCTIONS
functions = {}
cell_name = None
pin_name = None
with open(liberty_path) as stream:
    for line in stream:
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell_name, pin_name = match.group(1), None
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin_name = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell_name and pin_name:
            expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b1\b", "ONE", expression)
            if re.fullmatch(r"[\w\s~&|^()]+", expression):
                functions.setdefault(cell_name, {})[pin_name] = compile(expression, cell_name, "eval")
if "sg13g2_nand2_1" not in functions:
    stop(f"no cell functions read from {liberty_path}")

# SIGNATURES
# Both netlists are simulated on the same random words at the registers, pads, macros and ports, whose
# names they share. Equal words stand for equal functions here; the equivalence check on the edited
# netlist proves them.
WIDTH = 8192
MASK = (1 << WIDTH) - 1
QUARTER = WIDTH // 4


def source_word(key):
    generator = random.Random(key)
    parts = [generator.getrandbits(QUARTER) for _ in range(6)]
    # Half of the patterns favour zeros or ones, so that wide decodes are hit too.
    return (parts[0] | parts[1] << QUARTER | (parts[2] & parts[3]) << (2 * QUARTER)
            | (parts[4] | parts[5]) << (3 * QUARTER))


def evaluate(cell_type, pin, inputs):
    table = functions.get(cell_type, {})
    if pin not in table or any(value is None for value in inputs.values()):
        return None
    return eval(table[pin], {"ONE": MASK}, dict(inputs)) & MASK


# The scan stitching of the database reaches the functional outputs only in test, so both netlists are
# compared with the test ports' pads held low, as the functional mode's case analysis holds them.
held_pads = set()
for port in held_ports:
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        stop(f"held port {port} is not in the start database")
    held_pads.update(iterm.getInst().getName() for iterm in bterm.getNet().getITerms())


def boundary_word(inst_name, pin):
    if inst_name in held_pads:
        return 0
    if pin in ("Q_N", "QN"):
        return ~source_word(f"{inst_name}/Q") & MASK
    return source_word(f"{inst_name}/{pin}")


sys.setrecursionlimit(100000)


def pin_key(iterm):
    return iterm.getInst().getId(), iterm.getMTerm().getName()


class StartWords:
    """Words of the database's nets, with the words of some input pins given in place of their nets'."""

    def __init__(self, pins=None):
        self.pins = pins or {}
        self.words = {}

    def pin(self, iterm):
        key = pin_key(iterm)
        if key in self.pins:
            return self.pins[key]
        return self(iterm.getNet()) if iterm.getNet() is not None else None

    def __call__(self, net):
        key = net.getId()
        if key in self.words:
            return self.words[key]
        self.words[key] = None
        word = None
        for bterm in net.getBTerms():
            if bterm.getIoType() in ("INPUT", "INOUT"):
                word = source_word(f"port/{bterm.getName()}")
        for iterm in net.getITerms():
            if not iterm.isOutputSignal() or iterm.getIoType() != "OUTPUT":
                continue
            inst = iterm.getInst()
            master_name = inst.getMaster().getName()
            if is_boundary(master_name):
                word = boundary_word(inst.getName(), iterm.getMTerm().getName())
            else:
                inputs = {other.getMTerm().getName(): self.pin(other) for other in signal_iterms(inst, "input")}
                word = evaluate(master_name, iterm.getMTerm().getName(), inputs)
        self.words[key] = word
        return word


class PatchedWords:
    """Words of the patched netlist's bits, with the new registers' outputs held at a value if one is given."""

    def __init__(self, new_registers, held=None):
        self.new_registers = new_registers
        self.held = held
        self.words = {}

    def __call__(self, bit):
        if bit in ("0", "1"):
            return MASK if bit == "1" else 0
        if bit in self.words:
            return self.words[bit]
        self.words[bit] = None
        word = None
        if bit in port_bits:
            word = source_word(f"port/{port_bits[bit]}")
        elif bit in drivers:
            name, port = drivers[bit]
            cell = cells[name]
            if name in self.new_registers and self.held is not None:
                word = self.held if port == "Q" else ~self.held & MASK
            elif is_boundary(cell["type"]):
                word = boundary_word(twins[name].getName() if name in twins else escaped(name) if name in self.new_registers
                                     else f"patched/{name}", port)
            else:
                inputs = {pin: self(bits[0]) for pin, bits in cell["connections"].items()
                          if cell["port_directions"][pin] == "input"}
                word = evaluate(cell["type"], port, inputs)
        self.words[bit] = word
        return word


# LISTED REGISTERS
# A register belongs to a listed name if it is that register, a bit of it or inside that instance.
def listed(name, register):
    stem = base_name(name)
    return stem == register or stem.startswith(register + "[") or stem.startswith(register + ".")


changed = sorted(name for name, cell in cells.items()
                 if SEQUENTIAL.match(cell["type"]) and any(listed(name, register) for register in register_patterns))
for register in register_patterns:
    if not any(listed(name, register) for name in changed):
        stop(f"{register} matches no register of the patched netlist")
new_register_names = [name for name in changed if start_inst(name) is None]

# COMPARE POINTS
# Every input pin of the registers, clock gates, pads and macros that both netlists hold. The pads' core
# pins stand for the output ports.
# Clock pins are left out, since the clock gates' outputs have no public names.
points = []
untwinned = 0
for name, cell in sorted(cells.items()):
    if not is_boundary(cell["type"]) or name in new_register_names:
        continue
    inst = twins.get(name)
    if inst is None:
        untwinned += 1
        continue
    for port, bits in sorted(cell["connections"].items()):
        if cell["port_directions"][port] != "input" or port in CLOCK_PINS:
            continue
        for index, bit in enumerate(bits):
            pin = port if len(bits) == 1 else f"{port}[{index}]"
            iterm = inst.findITerm(pin)
            if iterm is None:
                stop(f"{inst.getName()} has no pin {pin}")
            points.append((f"{inst.getName()}/{pin}", bit, iterm))


def differing(start_words, patched_words):
    missing = []
    for name, bit, term in points:
        start = start_words.pin(term)
        if start is None or start != patched_words(bit):
            missing.append(name)
    return missing


# HELD VALUE
# The patched netlist equals the start database with the new registers' outputs held at one value. That
# value is found by trying both.
start_words = StartWords()
patched = PatchedWords(new_register_names)
held = None
for value in (MASK, 0):
    if not differing(start_words, PatchedWords(new_register_names, value)):
        held = value
        break
if held is None:
    stop("the patched netlist differs from the start database with the new registers held at either value")
patched_held = PatchedWords(new_register_names, held)
before = differing(start_words, patched)
unlisted = sorted({name.rsplit("/", 1)[0] for name in before} - {escaped(name) for name in changed})
if unlisted:
    stop(f"pins outside the listed registers change: {unlisted[:5]}")
print(f"ECO1 NETLIST {len(points)} compare points, {untwinned} clock gates and registers without a twin, "
      f"new registers held at {1 if held else 0}, {len(before)} compare points change")

# SUBSTITUTION
# Walking out from the new registers, the first patched bit whose function with the registers held exists
# in the database as a net is tried as the patch point. Of that net's loads, and through its buffers, the
# pins that reach only compare points that the patch changes move to a copy of the bit's cone, and those
# that reach none of them stay. The point is taken if every compare point then equals the patched netlist.
loads = {}
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"][port] == "input":
            loads.setdefault(bits[0], []).append(name)

start_by_word = {}
for net in block.getNets():
    if net.getSigType() == "SIGNAL":
        word = start_words(net)
        if word is not None and word not in (0, MASK):
            start_by_word.setdefault(word, []).append(net)


def roots_of(word):
    # Nets with the word whose driver takes none of them: the sources of their buffer trees.
    nets = start_by_word.get(word, [])
    ids = {net.getId() for net in nets}
    roots = []
    for net in nets:
        driver = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            continue
        if not any(other.getNet() is not None and other.getNet().getId() in ids for other in signal_iterms(driver, "input")):
            roots.append(net)
    return roots


point_names = {name for name, bit, term in points}
changing = set(before)
net_reaches = {}


def pin_reach(iterm):
    inst = iterm.getInst()
    if is_diode(iterm):
        return set()
    if is_boundary(inst.getMaster().getName()):
        name = f"{inst.getName()}/{iterm.getMTerm().getName()}"
        return {name} if name in point_names else set()
    reach = set()
    for output in signal_iterms(inst, "output"):
        if output.getNet() is not None:
            reach |= net_reach(output.getNet())
    return reach


def net_reach(net):
    key = net.getId()
    if key not in net_reaches:
        net_reaches[key] = set()
        reach = set()
        for iterm in net.getITerms():
            if iterm.isInputSignal():
                reach |= pin_reach(iterm)
        net_reaches[key] = reach
    return net_reaches[key]


def moving_pins(net):
    moves = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal() or is_diode(iterm):
            continue
        reach = pin_reach(iterm)
        if reach and reach <= changing:
            moves.append(iterm)
        elif reach & changing:
            inst = iterm.getInst()
            if not BUFFERS.match(inst.getMaster().getName()):
                return None
            below = moving_pins(signal_iterms(inst, "output")[0].getNet())
            if below is None:
                return None
            moves += below
    return moves


frontier = [cells[name]["connections"][port][0] for name in new_register_names
            for port in ("Q", "Q_N") if port in cells[name]["connections"]]
seen = set(frontier)
patch_bit = None
patch_roots = []
patch_pins = []
while frontier and patch_bit is None:
    bit = frontier.pop(0)
    old_word = patched_held(bit)
    new_word = patched(bit)
    roots = roots_of(old_word) if old_word is not None and old_word != new_word else []
    pins = []
    for root in roots:
        moves = moving_pins(root)
        if moves is None:
            pins = []
            break
        pins += moves
    if pins and not differing(StartWords({pin_key(iterm): new_word for iterm in pins}), patched):
        patch_bit, patch_roots, patch_pins = bit, roots, pins
        break
    for name in loads.get(bit, []):
        cell = cells[name]
        if is_boundary(cell["type"]):
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "input" and bits[0] not in seen:
                seen.add(bits[0])
                frontier.append(bits[0])
if patch_bit is None:
    stop("no net of the start database takes the patch alone")
print(f"ECO1 NETLIST patch point {drivers[patch_bit][0]}, roots " + " ".join(net.getName() for net in patch_roots)
      + f", {len(patch_pins)} pins move")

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


created_insts = []
counter = [0]


def new_name(prefix):
    counter[0] += 1
    return f"eco1_{prefix}_{counter[0]}"


def new_net():
    net = odb.dbNet_create(block, new_name("net"))
    edits.append(f"eco_net {{{net.getName()}}}")
    return net


def create_cell(cell_type, name=None):
    master = masters.get(cell_type)
    if master is None:
        stop(f"no master {cell_type}")
    inst = odb.dbInst_create(block, master, name or new_name("cell"))
    edits.append(f"eco_inst {cell_type} {{{inst.getName()}}}")
    created_insts.append(inst)
    return inst


def location(inst):
    x, y = inst.getLocation()
    return x, y


def driver_location(net, near):
    driver = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    return location(driver) if driver is not None else near


# CONE COPY
# The patch point's cone comes from the patched netlist down to bits whose words the database already has,
# and there takes the net whose driver lies nearest the patch point.
mapped = {}


def tie(value):
    inst = create_cell("sg13g2_tiehi" if value == "1" else "sg13g2_tielo")
    net = new_net()
    connect(inst, "L_HI" if value == "1" else "L_LO", net)
    return net


def net_of(bit, near):
    if bit in ("0", "1"):
        return tie(bit)
    if bit in mapped:
        return mapped[bit]
    word = patched(bit)
    if word in start_by_word:
        mapped[bit] = min(start_by_word[word], key=lambda net: sum(abs(a - b) for a, b in zip(driver_location(net, near), near)))
        return mapped[bit]
    if bit not in drivers:
        stop(f"bit {bit} has no driver and no net in the start database")
    name, port = drivers[bit]
    cell = cells[name]
    if cell["type"] in ("sg13g2_tiehi", "sg13g2_tielo"):
        return tie("1" if cell["type"] == "sg13g2_tiehi" else "0")
    if is_boundary(cell["type"]):
        stop(f"{name} drives bit {bit} but is not in the start database")
    inst = create_cell(cell["type"])
    for pin, bits in cell["connections"].items():
        if cell["port_directions"][pin] == "input":
            connect(inst, pin, net_of(bits[0], near))
    outputs = [pin for pin in cell["connections"] if cell["port_directions"][pin] != "input"]
    if len(outputs) != 1:
        stop(f"{name} has {len(outputs)} outputs")
    mapped[bit] = new_net()
    connect(inst, outputs[0], mapped[bit])
    return mapped[bit]


# New registers come first, with their outputs, so that the cone finds them.
new_registers = []
for name in new_register_names:
    cell = cells[name]
    register = create_cell(cell["type"], escaped(name))
    new_registers.append((name, register))
    for port, bits in cell["connections"].items():
        if cell["port_directions"][port] != "input":
            mapped[bits[0]] = new_net()
            connect(register, port, mapped[bits[0]])

patch_centre = driver_location(patch_roots[0], (0, 0))
patch_net = net_of(patch_bit, patch_centre)
rewired = []
shortened = set()
for iterm in patch_pins:
    inst = iterm.getInst()
    port = iterm.getMTerm().getName()
    shortened.add(iterm.getNet().getName())
    disconnect(inst, port)
    connect(inst, port, patch_net)
    rewired.append(f"{inst.getName()}/{port}")

# NEW REGISTERS
# A new register takes the clock leaf of the nearest start register that has the same clock net in the
# patched netlist. The ECO stage connects it once the new register is placed, since a leaf connected here
# would have its wire cleared and routed again even if the register then moved to another (r47).
clock_peers = {}
for name, register in new_registers:
    cell = cells[name]
    clock_bit = cell["connections"]["CLK"][0]
    peers = []
    for other in sorted(cells):
        other_cell = cells[other]
        if other in new_register_names or not FLOPS.match(other_cell["type"]):
            continue
        if other_cell["connections"].get("CLK", [None])[0] != clock_bit:
            continue
        other_inst = twins.get(other)
        if other_inst is not None and other_inst.findITerm("CLK").getNet() is not None:
            peers.append(other_inst)
    if not peers:
        stop(f"no start register shares the clock of {name}")
    clock_peers[register.getName()] = [peer.getName() for peer in peers]
    for port, bits in cell["connections"].items():
        if port != "CLK" and cell["port_directions"][port] == "input":
            connect(register, port, net_of(bits[0], patch_centre))

# DEAD LOGIC
# A root left without loads goes, with the gates that drove only it and the diodes on their nets.
def loads_of(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal() and not is_diode(iterm)]


removed = []
queue = sorted(shortened)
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

# CHECK
# The edited database, simulated afresh, must give every compare point its patched word.
after = differing(StartWords(), patched)
if after:
    stop(f"{len(after)} compare points differ after the edits, first {after[0]}")

# RECORD
touched = set()
for inst in created_insts:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND"):
            touched.add(iterm.getNet().getName())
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
    if removed:
        stream.write("[frozen]\n")
        stream.write("except = [" + ", ".join(json.dumps(name) for name in removed) + "]\n")
        stream.write('reason = "the gates that computed the stale flag before the patch point, and the diodes on their '
                     'nets, which drive nothing once the flag\'s loads take the patched gate"\n')
    else:
        stream.write("# The patch removes no cell.\n")

with open(edits_path, "w") as stream:
    stream.write("\n".join(edits) + "\n")

print(f"ECO1 NETLIST new cells {len(created_insts)}, rewired pins {len(rewired)}, removed cells {len(removed)}, "
      f"touched nets {len(touched)}")
for inst in created_insts:
    print(f"ECO1 NETLIST new {inst.getName()} {inst.getMaster().getName()}")
for name in removed:
    print(f"ECO1 NETLIST removed {name}")
odb.write_db(db, output_path)
