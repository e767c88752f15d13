#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Flat, base_name, read_cell_pins, read_modules  # noqa: E402
from scan_bench import Tracer, trace_chain  # noqa: E402


def escaped(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else f"\\{name} "


def si_argument(text, instance):
    """Span of the SI connection inside one instance statement."""
    start = text.find(f" {escaped(instance)} (")
    if start < 0:
        raise SystemExit(f"break: instance {instance} not found")
    end = text.index(";", start)
    match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if match is None:
        raise SystemExit(f"break: {instance} has no SI connection")
    return start + match.start(1), start + match.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--flop", type=int, required=True, help="position of the flop that is skipped")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = {base_name(name): pins for name, pins in
             read_cell_pins(sorted(glob.glob(os.path.join(args.models, "asap7sc7p5t_*.v")))).items()}
    flat = Flat(read_modules([args.netlist]), args.top)
    flat.index(cells)
    flops, inversions, end, problem = trace_chain(Tracer(flat, cells), f"scan_in[{args.chain}]")
    if problem or not 0 < args.flop < len(flops) - 1:
        raise SystemExit(f"break: chain {args.chain} cannot be shortened at {args.flop}: {problem}")
    skipped = flat.cells[flops[args.flop]][1]
    following = flat.cells[flops[args.flop + 1]][1]

    # The flop after the skipped one takes the skipped one's SI net, so the
    # chain is one flop shorter and the skipped flop hangs off it.
    with open(args.netlist) as handle:
        text = handle.read()
    source_start, source_end = si_argument(text, skipped)
    source = text[source_start:source_end]
    target_start, target_end = si_argument(text, following)
    text = text[:target_start] + source + text[target_end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"break: chain {args.chain} of {len(flops)} flops, {following} now takes SI from {source.strip()}, "
          f"skipping {skipped}")


if __name__ == "__main__":
    main()
