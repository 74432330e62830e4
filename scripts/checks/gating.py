#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from netlist import Netlist, NetlistError, read_liberty


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--limit", type=float, default=92.0)
    return parser.parse_args()


def drivers(netlist, cells):
    result = {}
    for name, instance in netlist.instances.items():
        cell = cells.get(instance["cell"])
        if cell is None:
            continue
        for pin, nets in instance["pins"].items():
            if pin in cell["pins"] and cell["pins"][pin]["direction"] == "output":
                for net in nets:
                    result[netlist.resolve(net)] = (name, pin)
    return result


def clock_root(netlist, cells, driver_of, net):
    """Follows a clock net back through buffers and inverters; returns the driving cell kind and name."""
    seen = set()
    while True:
        net = netlist.resolve(net)
        if net in seen:
            return "loop", net
        seen.add(net)
        if net not in driver_of:
            return "port" if net in netlist.ports else "undriven", net
        name, pin = driver_of[net]
        instance = netlist.instances[name]
        cell = cells[instance["cell"]]
        if cell["kind"] == "gate" and pin in cell["gate_outputs"]:
            return "gate", name
        if cell["kind"] != "buffer":
            return instance["cell"], name
        inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
        nets = instance["pins"].get(inputs[0], [])
        if len(nets) != 1:
            return "undriven", name
        net = nets[0]


def flop_name(netlist, name, instance):
    """A register is known by its output net where synthesis kept a name, else by its instance or source."""
    for pin in ("Q", "Q_N"):
        for net in instance["pins"].get(pin, []):
            if not re.fullmatch(r"_\d+_", net):
                return net
    if not re.fullmatch(r"_\d+_", name):
        return name
    source = (instance["source"] or "unknown source").split("/")[-1].split(":")[0]
    return "%s.%s" % (source, name)


def compact(names):
    """Writes bits of one vector as a range: count[3:0]."""
    vectors = defaultdict(list)
    single = []
    for name in names:
        found = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if found:
            vectors[found.group(1)].append(int(found.group(2)))
        else:
            single.append(name)
    result = []
    for vector, bits in vectors.items():
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            result.append("%s[%d]" % (vector, start) if start == previous else "%s[%d:%d]" % (vector, previous, start))
            if bit is not None:
                start = previous = bit
    counted = defaultdict(int)
    for name in result + single:
        counted[name] += 1
    return sorted(name if count == 1 else "%s x%d" % (name, count) for name, count in counted.items())


def main():
    options = arguments()
    try:
        cells = read_liberty(options.liberty)
        netlist = Netlist(options.netlist)
    except NetlistError as error:
        print("FAIL gating: %s" % error)
        return 1

    # Fillers and corners have no pins and no Liberty; any other kit cell must be known.
    unknown = sorted({instance["cell"] for instance in netlist.instances.values()
                      if instance["cell"] not in cells and instance["cell"].startswith("sg13g2_") and instance["pins"]})
    if unknown:
        print("FAIL gating: cells missing from the Liberty: %s" % " ".join(unknown))
        return 1

    driver_of = drivers(netlist, cells)
    total = 0
    gated = 0
    ungated = defaultdict(list)
    roots = defaultdict(int)
    for name, instance in netlist.instances.items():
        cell = cells.get(instance["cell"])
        if cell is None or cell["kind"] != "sequential":
            continue
        total += 1
        clock_pins = [pin for pin in cell["clocks"] if pin in instance["pins"]]
        if len(clock_pins) != 1 or len(instance["pins"][clock_pins[0]]) != 1:
            print("FAIL gating: cannot find the clock pin of %s (%s)" % (name, instance["cell"]))
            return 1
        kind, root = clock_root(netlist, cells, driver_of, instance["pins"][clock_pins[0]][0])
        if kind == "gate":
            gated += 1
            continue
        register = re.sub(r"\$_\w+$", "", flop_name(netlist, name, instance))
        module, _, leaf = register.rpartition(".")
        ungated[re.sub(r"\[\d+\]", "[*]", module) or "(top)"].append(leaf)
        roots["%s %s" % (kind, root)] += 1

    if total == 0:
        print("FAIL gating: no sequential cell in %s" % options.netlist)
        return 1

    share = 100.0 * gated / total
    print("gating: %s: %d sequential cells, %d behind a clock gate, %d not" % (options.netlist, total, gated,
                                                                              total - gated))
    print("ungated by clock source:")
    for root, count in sorted(roots.items(), key=lambda item: -item[1]):
        print("  %5d  %s" % (count, root))
    print("ungated by module:")
    for module in sorted(ungated):
        print("  %5d  %s: %s" % (len(ungated[module]), module, " ".join(compact(ungated[module]))))
    verdict = "PASS" if share >= options.limit else "FAIL"
    print("%s gating: %.2f%% of flops behind a clock gate (%d of %d), limit %.0f%%" % (verdict, share, gated, total,
                                                                                    options.limit))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
