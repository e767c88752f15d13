#!/usr/bin/env python3
import argparse
import json
import re
import sys

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce",
         "$dffsr", "$dffsre", "$aldff", "$aldffe"}
CLOCK_GATE = "ICGx1_ASAP7_75t_R"

# SRAM WRAPPERS
# Each kind names the ports of a read, a write and the read data. A read
# loads the read data register, and a port name with ~ stands for its inverse.
SINGLE_PORT = {
    "read": ("ce", "~we"), "write": ("ce", "we"),
    "write_addr": "addr", "write_data": "wdata", "read_addr": "addr", "read_data": "rdata",
}
SRAMS = {
    "sme_ram_64x256": SINGLE_PORT,
    "sme_ram_256x256": SINGLE_PORT,
    "sme_ram_2048x39": SINGLE_PORT,
    "sme_ram_128x64": {
        "read": ("read_enable",), "write": ("write_enable",),
        "write_addr": "write_addr", "write_data": "write_data",
        "read_addr": "read_addr", "read_data": "read_data",
    },
}


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.next_bit = 1 + max(
            (b for n in self.netnames.values() for b in n["bits"] if isinstance(b, int)),
            default=1)
        for cell in self.cells.values():
            for bits in cell["connections"].values():
                for b in bits:
                    if isinstance(b, int):
                        self.next_bit = max(self.next_bit, b + 1)
        self.count = 0

    def bits(self, width):
        first = self.next_bit
        self.next_bit += width
        return list(range(first, first + width))

    def add(self, kind, name, parameters, directions, connections):
        self.count += 1
        cell_name = f"{name}${self.count}"
        self.cells[cell_name] = {
            "hide_name": 0,
            "type": kind,
            "parameters": {k: format(v, "032b") if isinstance(v, int) else v
                           for k, v in parameters.items()},
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }
        return cell_name

    def gate(self, kind, a, b=None, name="gate"):
        y = self.bits(1 if kind in ("$eq", "$reduce_and", "$logic_not") else len(a))
        params = {"A_SIGNED": 0, "A_WIDTH": len(a), "Y_WIDTH": len(y)}
        directions = {"A": "input", "Y": "output"}
        connections = {"A": a, "Y": y}
        if b is not None:
            params.update({"B_SIGNED": 0, "B_WIDTH": len(b)})
            directions["B"] = "input"
            connections["B"] = b
        self.add(kind, name, params, directions, connections)
        return y

    def check(self, kind, predicate, enable, name):
        self.add(kind, name, {}, {"A": "input", "EN": "input"},
                 {"A": predicate, "EN": enable})

    def initstate(self):
        y = self.bits(1)
        self.add("$initstate", "initstate", {}, {"Y": "output"}, {"Y": y})
        return y

    def name_of_bits(self, prefixes):
        names = {}
        for name in sorted(self.netnames, key=lambda n: (len(n), n)):
            if not name.startswith(prefixes):
                continue
            for index, b in enumerate(self.netnames[name]["bits"]):
                if isinstance(b, int) and b not in names:
                    names[b] = (name, index)
        return names


# CLOCK GATES
def ungate(net):
    """Replace every kit clock gate by an enable on the flops that it clocks."""
    gates = {name: cell for name, cell in net.cells.items() if cell["type"] == CLOCK_GATE}
    by_clock = {}
    for name, cell in net.cells.items():
        if cell["type"] in FLOPS and "CLK" in cell["connections"]:
            by_clock.setdefault(cell["connections"]["CLK"][0], []).append(name)
    readers = {}
    for name, cell in net.cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for b in bits:
                    readers.setdefault(b, set()).add(name)

    converted = 0
    for gate_name, gate in gates.items():
        gclk = gate["connections"]["GCLK"][0]
        flops = by_clock.get(gclk, [])
        if readers.get(gclk, set()) - set(flops):
            sys.exit(f"miter: {gate_name} clocks more than flops")
        enable = net.gate("$or", gate["connections"]["ENA"], gate["connections"]["SE"],
                          name="gate_enable")
        for flop_name in flops:
            flop = net.cells[flop_name]
            if flop["type"] == "$dff":
                flop["type"] = "$dffe"
                flop["parameters"]["EN_POLARITY"] = format(1, "032b")
                flop["port_directions"]["EN"] = "input"
                flop["connections"]["EN"] = enable
            elif flop["type"] == "$dffe":
                old = flop["connections"]["EN"]
                if int(flop["parameters"]["EN_POLARITY"], 2) == 0:
                    old = net.gate("$not", old, name="gate_enable")
                    flop["parameters"]["EN_POLARITY"] = format(1, "032b")
                flop["connections"]["EN"] = net.gate("$and", old, enable, name="gate_enable")
            else:
                sys.exit(f"miter: gated flop {flop_name} of type {flop['type']}")
            flop["connections"]["CLK"] = gate["connections"]["CLK"]
            converted += 1
        del net.cells[gate_name]
    return len(gates), converted


# SRAMS
def cut_srams(net, first, second):
    """Replace each pair of SRAM wrappers by read registers and one shared word.

    Both copies must write alike, so the two arrays hold the same words. A read
    loads the shared word, and where both copies read in the same cycle they
    must read the same address. A read in one copy alone may load any word.
    """
    pairs = 0
    for name in sorted(n for n, c in net.cells.items() if c["type"] in SRAMS):
        if name.startswith(second + "."):
            continue
        if not name.startswith(first + "."):
            sys.exit(f"miter: SRAM {name} outside both copies")
        cell = net.cells[name]
        twin_name = second + name[len(first):]
        twin = net.cells.get(twin_name)
        if twin is None or twin["type"] != cell["type"]:
            sys.exit(f"miter: no twin {twin_name} for SRAM {name}")
        ports_of = SRAMS[cell["type"]]
        read_data = ports_of["read_data"]
        label = name[len(first) + 1:]
        width = len(cell["connections"][read_data])
        word = net.bits(width)
        net.add("$anyseq", f"word.{label}", {"WIDTH": width}, {"Y": "output"}, {"Y": word})

        def condition(ports, terms):
            bits = []
            for term in terms:
                if term.startswith("~"):
                    bits += net.gate("$not", ports[term[1:]], name="sram")
                else:
                    bits += ports[term]
            return net.gate("$reduce_and", bits, name="sram")

        reads = []
        writes = []
        for copy in (cell, twin):
            ports = copy["connections"]
            net.check("$assert", net.gate("$logic_not", ports["test_mode"], name="sram"),
                      ["1"], f"functional.{label}")
            writes.append(condition(ports, ports_of["write"]))
            reads.append(condition(ports, ports_of["read"]))
            loaded = net.bits(width)
            net.add("$mux", "sram_read", {"WIDTH": width},
                    {"A": "input", "B": "input", "S": "input", "Y": "output"},
                    {"A": ports[read_data], "B": word, "S": reads[-1], "Y": loaded})
            net.add("$dff", "sram_read", {"WIDTH": width, "CLK_POLARITY": 1},
                    {"CLK": "input", "D": "input", "Q": "output"},
                    {"CLK": ports["clk"], "D": loaded, "Q": ports[read_data]})

        ours = cell["connections"]
        theirs = twin["connections"]
        net.check("$assert", net.gate("$eq", writes[0], writes[1], name="sram"), ["1"],
                  f"writes.{label}")
        for port in (ports_of["write_addr"], ports_of["write_data"]):
            net.check("$assert", net.gate("$eq", ours[port], theirs[port], name="sram"),
                      writes[0], f"writes.{label}.{port}")
        both = net.gate("$and", reads[0], reads[1], name="sram")
        port = ports_of["read_addr"]
        net.check("$assert", net.gate("$eq", ours[port], theirs[port], name="sram"),
                  both, f"reads.{label}.{port}")
        del net.cells[name]
        del net.cells[twin_name]
        pairs += 1
    return pairs


# REGISTER PAIRS
def next_state(net, cell_name, cache):
    """Value that a flop takes at the next edge."""
    if cell_name not in cache:
        cell = net.cells[cell_name]
        q = cell["connections"]["Q"]
        d = cell["connections"]["D"]
        parameters = cell["parameters"]
        ports = cell["connections"]

        def active(port, polarity):
            if int(parameters[polarity], 2) == 1:
                return ports[port]
            return net.gate("$not", ports[port], name="load")

        def choose(select, no, yes):
            y = net.bits(len(q))
            net.add("$mux", "load", {"WIDTH": len(q)},
                    {"A": "input", "B": "input", "S": "input", "Y": "output"},
                    {"A": no, "B": yes, "S": select, "Y": y})
            return y

        # An asynchronous clear or load is taken as acting at the edge, as the
        # prover's own conversion of these flops does.
        if cell["type"] == "$dff":
            cache[cell_name] = d
        elif cell["type"] == "$dffe":
            cache[cell_name] = choose(active("EN", "EN_POLARITY"), q, d)
        elif cell["type"] == "$adff":
            value = list(parameters["ARST_VALUE"][::-1])
            cache[cell_name] = choose(active("ARST", "ARST_POLARITY"), d, value)
        elif cell["type"] == "$aldff":
            cache[cell_name] = choose(active("ALOAD", "ALOAD_POLARITY"), d, ports["AD"])
        else:
            sys.exit(f"miter: paired flop {cell_name} of type {cell['type']}")
    return cache[cell_name]


def pair_registers(net, first, second, related):
    """Merge every unrelated register pair and check that both copies load it alike.

    The second copy reads the first copy's register, and one assertion a pair
    compares the values that the two copies load into it. By induction over
    the cycles this proves the two registers equal in the unmerged miter.
    Related registers stay apart, and in the first cycle the second copy reads
    the first copy's value, so both start alike.
    """
    flops = {}
    for name, cell in net.cells.items():
        if cell["type"] in FLOPS:
            for index, b in enumerate(cell["connections"]["Q"]):
                if isinstance(b, int):
                    flops[b] = (name, index)
    names = net.name_of_bits((first + ".", second + "."))
    named_anywhere = {b for n in net.netnames.values() for b in n["bits"]}

    groups = {}
    unnamed = 0
    for b in sorted(flops):
        if b not in names:
            if b not in named_anywhere:
                unnamed += 1
            continue
        name, index = names[b]
        if not name.startswith(first + "."):
            continue
        suffix = name[len(first) + 1:]
        twin = net.netnames.get(f"{second}.{suffix}")
        if twin is None or index >= len(twin["bits"]) or twin["bits"][index] not in flops:
            sys.exit(f"miter: register {name}[{index}] has no twin in {second}")
        groups.setdefault(suffix, []).append((b, twin["bits"][index]))

    # A related name covers the register and everything below it; * matches any text.
    patterns = [re.compile(re.escape(r).replace(r"\*", ".*") + r"([.\[].*)?") for r in related]

    initial = net.initstate()
    cache = {}
    merged = {}
    started = {}
    counts = {"merged": 0, "related": 0}
    for suffix, bit_pairs in sorted(groups.items()):
        ours = [a for a, _ in bit_pairs]
        theirs = [t for _, t in bit_pairs]
        if any(p.fullmatch(suffix) for p in patterns):
            seen = net.bits(len(theirs))
            net.add("$mux", f"start.{suffix}", {"WIDTH": len(theirs)},
                    {"A": "input", "B": "input", "S": "input", "Y": "output"},
                    {"A": theirs, "B": ours, "S": initial, "Y": seen})
            started.update(zip(theirs, seen))
            counts["related"] += len(bit_pairs)
            continue
        ours_next = [next_state(net, flops[a][0], cache)[flops[a][1]] for a in ours]
        theirs_next = [next_state(net, flops[t][0], cache)[flops[t][1]] for t in theirs]
        equal = net.gate("$eq", ours_next, theirs_next, name="register")
        net.check("$assert", equal, ["1"], f"loads.{suffix}")
        merged.update(zip(theirs, ours))
        counts["merged"] += len(bit_pairs)

    # The start muxes of related registers must keep reading the register itself.
    muxes = {f"start.{s}" for s in groups}
    for name, cell in net.cells.items():
        start_mux = name.rsplit("$", 1)[0] in muxes
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            bits = [merged.get(b, b) for b in bits]
            if not start_mux:
                bits = [started.get(b, b) for b in bits]
            cell["connections"][port] = bits

    missing = [r for r, p in zip(related, patterns) if not any(p.fullmatch(s) for s in groups)]
    if missing:
        sys.exit(f"miter: related registers not found: {missing}")
    return counts["merged"], counts["related"], unnamed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--copies", nargs=2, default=["rtl", "mutant"])
    parser.add_argument("--related", nargs="*", default=[])
    parser.add_argument("--single", action="store_true",
                        help="one copy only: replace the clock gates and nothing else")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)
    net = Netlist(design["modules"][args.top])
    first, second = args.copies

    gates, gated = ungate(net)
    srams = merged = related = unnamed = 0
    if not args.single:
        srams = cut_srams(net, first, second)
        merged, related, unnamed = pair_registers(net, first, second, args.related)

    for name in list(design["modules"]):
        if name != args.top:
            del design["modules"][name]
    with open(args.target, "w") as handle:
        json.dump(design, handle)
    if args.single:
        print(f"miter: {gates} clock gates ({gated} flops)")
    else:
        print(f"miter: {gates} clock gates ({gated} flops), {srams} SRAM pairs, "
              f"{merged} merged and {related} related register bits, {unnamed} unnamed flop bits")


if __name__ == "__main__":
    main()
