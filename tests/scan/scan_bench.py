#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Flat, base_name, read_cell_pins, read_modules  # noqa: E402

SEQUENTIAL = re.compile(r"^(SDFH|DFF|ICG|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDFH")
FLOP_OUTPUT_DELAY_PS = 10


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain file of the level's views")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlist files to simulate, the level's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--extra-cycles", type=int, default=256)
    parser.add_argument("--samples", type=int, default=16, help="last cycles in which every flop is compared")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# CHAIN FILE
def read_chains(path):
    level = None
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "level":
                level = {"name": fields[1], "chains": int(fields[3]), "scan_flops": int(fields[5])}
            elif fields[0] == "chain":
                values = dict(zip(fields[2::2], fields[3::2]))
                chains.append({"index": int(fields[1]), "in": values["in"], "out": values["out"],
                               "clock": values["clock"], "phase": int(values["phase"]),
                               "length": int(values["length"]), "inverted": int(values["inverted"]),
                               "flops": [], "wires": [], "end": None})
            elif fields[0] == "flop":
                chain = chains[-1]
                if int(fields[1]) != len(chain["flops"]) + 1:
                    sys.exit(f"scan: {path}:{number}: flop {fields[1]} out of order")
                chain["wires"].append(int(fields[2]))
                chain["flops"].append(fields[3])
            elif fields[0] == "end":
                chains[-1]["end"] = int(fields[1])
            else:
                sys.exit(f"scan: {path}:{number}: unknown line {fields[0]!r}")
    if level is None or len(chains) != level["chains"]:
        sys.exit(f"scan: {path} lists {len(chains)} chains against its level line")
    for chain in chains:
        if chain["end"] is None or len(chain["flops"]) != chain["length"]:
            sys.exit(f"scan: chain {chain['index']} of {path} has {len(chain['flops'])} flops, length {chain['length']}")
        if chain["clock"] != f"shift_clk{chain['phase']}":
            sys.exit(f"scan: chain {chain['index']} is on {chain['clock']} but phase {chain['phase']}")

        # Q of flop k after edge e is the scan_in bit before edge e - k, XOR its parity.
        parity = []
        for position, wire in enumerate(chain["wires"]):
            parity.append(wire % 2 if position == 0 else (parity[-1] + 1 + wire) % 2)
        chain["parity"] = parity
        if (parity[-1] + 1 + chain["end"]) % 2 != chain["inverted"]:
            sys.exit(f"scan: chain {chain['index']} is marked inverted {chain['inverted']} against its wires")
    return level, chains


def port_index(name, port):
    match = re.match(rf"^{port}\[(\d+)\]$", name)
    if match is None:
        sys.exit(f"scan: {name} is no bit of {port}")
    return int(match.group(1))


def reference(name):
    """Hierarchical path to a flop's QN from its name in the chain file."""
    parts = []
    for part in name.split("/"):
        parts.append(part if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", part) else f"\\{part} ")
    return "dut." + ".".join(parts) + ".QN"


# BENCH
def bench_text(top, chains, cycles, samples, seed):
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
    widest = max(chain["length"] for chain in chains)
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int SAMPLES = {samples};")
    lines.append(f"  localparam int WIDEST = {widest};")
    columns = {
        "PORT_IN": [port_index(chain["in"], "scan_in") for chain in chains],
        "PORT_OUT": [port_index(chain["out"], "scan_out") for chain in chains],
        "LENGTH": [chain["length"] for chain in chains],
        "INVERT": [chain["inverted"] for chain in chains],
        "PHASE": [chain["phase"] for chain in chains],
        "CHAIN": [chain["index"] for chain in chains],
    }
    for name, values in columns.items():
        lines.append(f"  localparam int {name} [CHAINS] = '{{{', '.join(str(value) for value in values)}}};")
    patterns = [f"{cycles}'h{rng.getrandbits(cycles):x}" for chain in chains]
    lines.append("  localparam bit [CYCLES-1:0] PATTERN [CHAINS] = '{")
    lines.append(",\n".join(f"    {pattern}" for pattern in patterns))
    lines.append("  };")
    parities = []
    for chain in chains:
        value = sum(bit << position for position, bit in enumerate(chain["parity"]))
        parities.append(f"{widest}'h{value:x}")
    lines.append("  localparam bit [WIDEST-1:0] PARITY [CHAINS] = '{")
    lines.append(",\n".join(f"    {parity}" for parity in parities))
    lines.append("  };")
    lines.append("")

    # Bit k of a chain's state is the QN of flop k + 1 in the file's order.
    lines.append("  // STATE OF ONE CHAIN")
    lines.append("  task automatic sample(int chain, output logic [WIDEST-1:0] state);")
    lines.append("    state = '0;")
    lines.append("    case (chain)")
    for position, chain in enumerate(chains):
        bits = ",\n        ".join(reference(name) for name in reversed(chain["flops"]))
        lines.append(f"      {position}: state[{chain['length'] - 1}:0] = {{\n        {bits}}};")
    lines.append("      default: state = 'x;")
    lines.append("    endcase")
    lines.append("  endtask")
    lines.append("")
    lines.append(BENCH_BODY)
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


BENCH_BODY = """  int failures [CHAINS];
  int compared [CHAINS];
  int state_failures [CHAINS];
  int state_samples [CHAINS];
  bit finished [4];

  // DRIVE AND CHECK ONE PHASE
  task automatic drive(int phase, int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (PHASE[chain] == phase) begin
        scan_in[PORT_IN[chain]] = PATTERN[chain][cycle];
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
        seen = scan_out[PORT_OUT[chain]];
        if (cycle < LENGTH[chain] - 1) begin
          expected = 1'bx;
        end else begin
          expected = PATTERN[chain][cycle - LENGTH[chain] + 1] ^ INVERT[chain][0];
          compared[chain]++;
        end
        if (seen !== expected) begin
          if (failures[chain] == 0) begin
            $display("scan: chain %0d cycle %0d: scan_out[%0d] is %b, expected %b",
                     CHAIN[chain], cycle, PORT_OUT[chain], seen, expected);
          end
          failures[chain]++;
        end
      end
    end
  endtask

  // Every flop of the phase's chains against the state after the given edge.
  // A flop on another clock, or out of the listed order, shows another bit.
  task automatic check_state(int phase, int edge_index, string moment);
    logic [WIDEST-1:0] state;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (PHASE[chain] == phase) begin
        sample(chain, state);
        state_samples[chain]++;
        for (int position = 0; position < LENGTH[chain]; position++) begin
          expected = ~(PATTERN[chain][edge_index - position] ^ PARITY[chain][position]);
          if (state[position] !== expected) begin
            if (state_failures[chain] == 0) begin
              $display("scan: chain %0d %s edge %0d: flop %0d QN is %b, expected %b",
                       CHAIN[chain], moment, edge_index + 1, position + 1, state[position], expected);
            end
            state_failures[chain]++;
          end
        end
      end
    end
  endtask

  // SHIFT CLOCKS
  // Each clock is 200 MHz and rises 1.25 ns after the one before it. In the
  // last cycles the chains' state is read just before and 600 ps after their
  // own edge, when no other phase has an edge.
  for (genvar phase = 0; phase < 4; phase++) begin : g_phase
    initial begin
      #(10000 + phase * 1250);
      drive(phase, 0);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle >= CYCLES - SAMPLES) begin
          check_state(phase, cycle - 1, "before");
        end
        shift_clk[phase] = 1'b1;
        if (cycle >= CYCLES - SAMPLES) begin
          #600;
          check_state(phase, cycle, "after");
          #1900;
        end else begin
          #2500;
        end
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
      $display("chain %0d  in %0d  out %0d  phase %0d  length %0d  inverted %0d  compared %0d  failures %0d  state failures %0d",
               CHAIN[chain], PORT_IN[chain], PORT_OUT[chain], PHASE[chain], LENGTH[chain], INVERT[chain],
               compared[chain], failures[chain], state_failures[chain]);
      if (failures[chain] != 0 || compared[chain] != CYCLES - LENGTH[chain] + 1
          || state_failures[chain] != 0 || state_samples[chain] != 2 * SAMPLES) begin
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
            # Delay every flop output, because a zero delay flop can pass its new
            # value to the next flop of a chain before that flop's clock edge
            # arrives through more buffers.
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
    level, chains = read_chains(args.chains)
    if level["name"] != args.top:
        sys.exit(f"scan: {args.chains} is the chain file of {level['name']}, not {args.top}")
    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"scan: no module {args.top} in {args.netlist}")
    flat = Flat(modules, args.top)
    top = modules[args.top]

    # CHAIN FILE AGAINST NETLIST
    scan_flops = {name for master, name, pins in flat.cells if SCAN_FLOP.match(base_name(master))}
    listed = [name for chain in chains for name in chain["flops"]]
    errors = []
    if len(set(listed)) != len(listed):
        errors.append(f"{len(listed) - len(set(listed))} flops are listed twice")
    unknown = sorted(set(listed) - scan_flops)
    if unknown:
        errors.append(f"{len(unknown)} listed flops are no scan flop of the netlist, first {unknown[0]}")
    missing = sorted(scan_flops - set(listed))
    if missing:
        errors.append(f"{len(missing)} scan flops of the netlist are on no listed chain, first {missing[0]}")
    if level["scan_flops"] != len(scan_flops):
        errors.append(f"the file counts {level['scan_flops']} scan flops, the netlist has {len(scan_flops)}")
    for bit in top.port_bits("scan_in"):
        if bit not in {chain["in"] for chain in chains}:
            errors.append(f"{bit} starts no listed chain")
    for error in errors:
        print(f"scan: {error}")
    if errors:
        sys.exit(1)

    # BENCH FILES
    lengths = [chain["length"] for chain in chains]
    cycles = max(lengths) + args.extra_cycles
    used = {master for master, name, pins in flat.cells if base_name(master) in cells}
    stubs, stubbed = stub_modules(flat, cells, modules)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "scan_tb.sv"), "w") as handle:
        handle.write(bench_text(top, chains, cycles, args.samples, args.seed))
    with open(os.path.join(args.out, "cells.v"), "w") as handle:
        handle.write(cell_wrappers(used, cells))
    with open(os.path.join(args.out, "stubs.v"), "w") as handle:
        handle.write(stubs)
    timed = re.compile(r"^(\s*)((?:SDFH|DFF)\w*_ASAP7_75t_(?:R|L|SL)) ", re.M)
    with open(os.path.join(args.out, "files.f"), "w") as listing:
        for index, path in enumerate(args.netlist):
            copy = os.path.join(args.out, f"netlist_{index}.v")
            with open(path) as source, open(copy, "w") as handle:
                handle.write(timed.sub(r"\1\2_timed ", source.read()))
            listing.write(f"{os.path.abspath(copy)}\n")
        for name in ("cells.v", "stubs.v", "scan_tb.sv"):
            listing.write(f"{os.path.abspath(os.path.join(args.out, name))}\n")
        for path in model_files:
            listing.write(f"{os.path.abspath(path)}\n")
    print(f"scan: {len(chains)} chains from {args.chains}, {min(lengths)} to {max(lengths)} flops, "
          f"{len(scan_flops)} scan flops, {cycles} cycles, stubs for {', '.join(stubbed)}")


if __name__ == "__main__":
    main()
