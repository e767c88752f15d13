#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Flat, base_name, read_cell_pins, read_modules  # noqa: E402

PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SEQUENTIAL = re.compile(r"^(SDFH|DFF|ICG|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDFH")
FLOP_OUTPUT_DELAY_PS = 10


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="netlist files, the level's first")
    parser.add_argument("--simulate", nargs="+", help="netlist files to simulate, if not those traced")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--chains", choices=["partition", "top", "all"], required=True)
    parser.add_argument("--extra-cycles", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def phase_rule(kind, chain):
    if kind == "partition":
        return chain // 4
    if chain < 8:
        return chain // 2
    return ((chain - 8) % 16) // 4


class Tracer:
    def __init__(self, flat, cells):
        self.flat = flat
        self.cells = cells
        self.memo = {}
        top = flat.top
        self.input_ports = {}
        self.output_ports = {}
        for port in top.ports:
            for bit in top.port_bits(port):
                root = flat.find(bit)
                if top.direction[port] == "input":
                    self.input_ports[root] = bit
                else:
                    self.output_ports[root] = bit

    def pin_direction(self, master, pin):
        return self.cells.get(base_name(master), {}).get(pin)

    def forward(self, root):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        found = []
        stack = [(root, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.output_ports and self.output_ports[net].startswith("scan_out["):
                found.append(("port", self.output_ports[net], inversions))
            for position, pin in self.flat.loads.get(net, []):
                master, name, pins = self.flat.cells[position]
                base = base_name(master)
                if SCAN_FLOP.match(base) and pin == "SI":
                    found.append(("flop", position, inversions))
                elif PASS_THROUGH.match(base) and pin == "A":
                    step = 1 if INVERTING.match(base) else 0
                    stack.append((self.flat.find(pins["Y"][0]), inversions + step))
        return found

    def clock_sources(self, root, depth=0):
        """Top-level inputs that reach a clock net through the clock muxes, gates and buffers."""
        if root in self.memo:
            return self.memo[root]
        if depth > 200:
            raise RuntimeError(f"scan: clock net {root} is too deep")
        sources = set()
        if root in self.input_ports:
            sources.add(self.input_ports[root])
        for position, pin in self.flat.drivers.get(root, []):
            master, name, pins = self.flat.cells[position]
            base = base_name(master)
            if base.startswith("ICG"):
                followed = ["CLK"]
            elif SEQUENTIAL.match(base) or base_name(master) not in self.cells:
                followed = []
            else:
                followed = [p for p in pins if self.pin_direction(master, p) == "input"]
            for input_pin in followed:
                for bit in pins[input_pin]:
                    sources |= self.clock_sources(self.flat.find(bit), depth + 1)
        self.memo[root] = sources
        return sources

    def phase(self, position):
        master, name, pins = self.flat.cells[position]
        clocks = sorted(s for s in self.clock_sources(self.flat.find(pins["CLK"][0])) if s.startswith("shift_clk"))
        if len(clocks) != 1:
            return None, clocks
        return int(clocks[0][len("shift_clk"):]), clocks


def trace_chain(tracer, port_bit):
    flat = tracer.flat
    flops = []
    inversions = 0
    net = flat.find(port_bit)
    while True:
        found = tracer.forward(net)
        if len(found) != 1:
            where = flat.cells[flops[-1]][1] if flops else port_bit
            names = [item[1] if item[0] == "port" else flat.cells[item[1]][1] for item in found]
            return flops, inversions, None, f"after {where}: {len(found)} scan loads {names[:4]}"
        kind, target, steps = found[0]
        inversions += steps
        if kind == "port":
            return flops, inversions, target, None
        if target in flops:
            return flops, inversions, None, f"loop at {flat.cells[target][1]}"
        flops.append(target)
        inversions += 1
        master, name, pins = flat.cells[target]
        net = flat.find(pins["QN"][0])


# BENCH
def bench_text(top, chains, cycles, seed):
    rng = random.Random(seed)
    lines = ["`timescale 1ps/1ps", "module scan_tb;"]
    drive = {"scan_en": "1'b1", "test_mode": "1'b1"}
    connections = []
    for port in top.ports:
        width = top.width.get(port)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        if top.direction[port] == "input":
            value = drive.get(port, "'0")
            if re.match(r"^shift_clk\d$", port):
                connections.append(f"    .{port}(shift_clk[{port[-1]}])")
                continue
            lines.append(f"  logic {declared}{port} = {value};")
        else:
            lines.append(f"  wire {declared}{port};")
        connections.append(f"    .{port}({port})")
    lines.append("  logic [3:0] shift_clk = '0;")
    lines.append("")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    count = len(chains)
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    for field in ("port", "length", "invert", "phase"):
        values = ", ".join(str(chain[field]) for chain in chains)
        lines.append(f"  localparam int {field.upper()} [CHAINS] = '{{{values}}};")
    patterns = []
    for chain in chains:
        value = rng.getrandbits(cycles)
        patterns.append(f"{cycles}'h{value:x}")
    lines.append(f"  localparam bit [CYCLES-1:0] PATTERN [CHAINS] = '{{")
    lines.append(",\n".join(f"    {pattern}" for pattern in patterns))
    lines.append("  };")
    lines.append("")
    lines.append(BENCH_BODY)
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


BENCH_BODY = """  int failures [CHAINS];
  int first_failure [CHAINS];
  int compared [CHAINS];
  bit finished [4];

  // DRIVE AND CHECK ONE PHASE
  task automatic drive(int phase, int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (PHASE[chain] == phase) begin
        scan_in[PORT[chain]] = PATTERN[chain][cycle];
      end
    end
  endtask

  // The output after edge t holds the bit that went in before edge t - length + 1.
  // Before that it still shows the unknown start state of the chain.
  task automatic check(int phase, int cycle);
    logic seen;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (PHASE[chain] == phase) begin
        seen = scan_out[PORT[chain]];
        if (cycle < LENGTH[chain] - 1) begin
          expected = 1'bx;
        end else begin
          expected = PATTERN[chain][cycle - LENGTH[chain] + 1] ^ INVERT[chain][0];
          compared[chain]++;
        end
        if (seen !== expected) begin
          if (failures[chain] == 0) begin
            first_failure[chain] = cycle;
            $display("scan: chain %0d cycle %0d: scan_out[%0d] is %b, expected %b",
                     chain, cycle, PORT[chain], seen, expected);
          end
          failures[chain]++;
        end
      end
    end
  endtask

  // SHIFT CLOCKS
  // Each clock is 200 MHz and rises 1.25 ns after the one before it.
  for (genvar phase = 0; phase < 4; phase++) begin : g_phase
    initial begin
      #(10000 + phase * 1250);
      drive(phase, 0);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        shift_clk[phase] = 1'b1;
        #2500;
        shift_clk[phase] = 1'b0;
        check(phase, cycle);
        if (cycle + 1 < CYCLES) begin
          drive(phase, cycle + 1);
        end
        #2500;
      end
      finished[phase] = 1'b1;
    end
  end

  // SUMMARY
  initial begin
    int failed;
    wait (finished[0] && finished[1] && finished[2] && finished[3]);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  port %0d  phase %0d  length %0d  inverted %0d  compared %0d  failures %0d",
               chain, PORT[chain], PHASE[chain], LENGTH[chain], INVERT[chain], compared[chain], failures[chain]);
      if (failures[chain] != 0 || compared[chain] != CYCLES - LENGTH[chain] + 1) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("scan shift: PASS, %0d chains, %0d cycles", CHAINS, CYCLES);
    end
    $finish;
  end"""


def cell_wrappers(used, cells):
    """Models of the LVT and SLVT cells, taken from the RVT ones, and flops with an output delay."""
    lines = ["`timescale 1ps/1ps"]
    for master in sorted(used):
        base = base_name(master)
        pins = cells[base]
        timed = SEQUENTIAL.match(base) and not base.startswith("ICG")
        if master.endswith("_R") and not timed:
            continue
        name = f"{master}_timed" if timed else master
        lines.append(f"module {name} ({', '.join(pins)});")
        for pin, direction in pins.items():
            lines.append(f"  {direction} {pin};")
        if timed:
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            for pin in outputs:
                lines.append(f"  wire {pin}_model;")
            # A zero-delay flop can pass its new value to the next flop of a chain
            # before that flop's own clock edge arrives through more buffers.
            for pin in outputs:
                lines.append(f"  assign #{FLOP_OUTPUT_DELAY_PS} {pin} = {pin}_model;")
            binding = ", ".join(f".{p}({p}_model)" if d == "output" else f".{p}({p})" for p, d in pins.items())
        else:
            binding = ", ".join(f".{p}({p})" for p in pins)
        lines.append(f"  {base}_ASAP7_75t_R model ({binding});")
        lines.append("endmodule")
    return "\n".join(lines) + "\n"


def stub_modules(flat, cells, modules):
    """Empty modules for the SRAMs, the tap cells and any block left out."""
    widths = {}
    for master, name, pins in flat.cells:
        if base_name(master) in cells:
            continue
        known = widths.setdefault(master, {})
        for pin, bits in pins.items():
            known[pin] = max(known.get(pin, 0), len(bits))
    lines = []
    for master, pins in sorted(widths.items()):
        lines.append(f"module {master} ({', '.join(pins)});" if pins else f"module {master};")
        for pin, width in pins.items():
            declared = f"[{width - 1}:0] " if width > 1 else ""
            lines.append(f"  input {declared}{pin};")
        lines.append("endmodule")
    return "\n".join(lines) + "\n", sorted(widths)


def main():
    args = arguments()
    model_files = sorted(glob.glob(os.path.join(args.models, "asap7sc7p5t_*.v")))
    if not model_files:
        sys.exit(f"scan: no cell models in {args.models}")
    cells = {base_name(name): pins for name, pins in read_cell_pins(model_files).items()}
    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"scan: no module {args.top} in {args.netlist}")
    flat = Flat(modules, args.top)
    flat.index(cells)
    tracer = Tracer(flat, cells)
    top = modules[args.top]

    # TRACE EVERY CHAIN
    scan_inputs = top.port_bits("scan_in")
    count = len(scan_inputs)
    if args.chains == "partition":
        wanted = list(range(count))
    elif args.chains == "top":
        wanted = list(range(8))
    else:
        wanted = list(range(count))
    chains = []
    errors = []
    on_chains = set()
    for chain in wanted:
        flops, inversions, end, problem = trace_chain(tracer, f"scan_in[{chain}]")
        on_chains.update(flops)
        if problem:
            errors.append(f"chain {chain}: {problem}")
            continue
        if end != f"scan_out[{chain}]":
            errors.append(f"chain {chain}: ends at {end}")
        rule = phase_rule(args.chains, chain)
        wrong = []
        for position in flops:
            phase, clocks = tracer.phase(position)
            if phase != rule:
                wrong.append((flat.cells[position][1], clocks))
        if wrong:
            errors.append(f"chain {chain}: {len(wrong)} flops off phase {rule}, first {wrong[0][0]} on {wrong[0][1]}")
        chains.append({"port": chain, "length": len(flops), "invert": inversions % 2, "phase": rule})

    # EVERY SCAN FLOP ON A CHAIN
    scan_flops = [position for position, (master, name, pins) in enumerate(flat.cells) if SCAN_FLOP.match(base_name(master))]
    missing = [flat.cells[position][1] for position in scan_flops if position not in on_chains]
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        for chain in chains:
            handle.write("chain {port} phase {phase} length {length} inverted {invert}\n".format(**chain))
        handle.write(f"scan flops {len(scan_flops)} on chains {len(on_chains)}\n")
        for error in errors:
            handle.write(f"error: {error}\n")
    for error in errors:
        print(f"scan: {error}")
    if errors:
        sys.exit(1)

    # BENCH FILES
    lengths = [chain["length"] for chain in chains]
    cycles = max(lengths) + args.extra_cycles
    used = {master for master, name, pins in flat.cells if base_name(master) in cells}
    stubs, stubbed = stub_modules(flat, cells, modules)
    with open(os.path.join(args.out, "scan_tb.sv"), "w") as handle:
        handle.write(bench_text(top, chains, cycles, args.seed))
    with open(os.path.join(args.out, "cells.v"), "w") as handle:
        handle.write(cell_wrappers(used, cells))
    with open(os.path.join(args.out, "stubs.v"), "w") as handle:
        handle.write(stubs)
    timed = re.compile(r"^(\s*)((?:SDFH|DFF)\w*_ASAP7_75t_(?:R|L|SL)) ", re.M)
    with open(os.path.join(args.out, "files.f"), "w") as listing:
        for index, path in enumerate(args.simulate or args.netlist):
            copy = os.path.join(args.out, f"netlist_{index}.v")
            with open(path) as source, open(copy, "w") as handle:
                handle.write(timed.sub(r"\1\2_timed ", source.read()))
            listing.write(f"{os.path.abspath(copy)}\n")
        for name in ("cells.v", "stubs.v", "scan_tb.sv"):
            listing.write(f"{os.path.abspath(os.path.join(args.out, name))}\n")
        for path in model_files:
            listing.write(f"{os.path.abspath(path)}\n")
    print(f"scan: {len(chains)} chains traced, {min(lengths)} to {max(lengths)} flops, "
          f"{len(scan_flops)} scan flops, {cycles} cycles, stubs for {', '.join(stubbed)}")


if __name__ == "__main__":
    main()
