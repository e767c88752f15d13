#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_bench import read_chains  # noqa: E402


def escaped(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else f"\\{name} "


def si_argument(text, instance):
    start = text.find(f" {escaped(instance)} (")
    if start < 0:
        raise SystemExit(f"break: instance {instance} not found")
    end = text.index(";", start)
    match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if match is None:
        raise SystemExit(f"break: {instance} has no SI connection")
    return start + match.start(1), start + match.end(1)


def find_chain(chains, index, position):
    for chain in chains:
        if chain["index"] == index:
            if not 1 < position < chain["length"]:
                raise SystemExit(f"break: chain {index} has no inner flop {position}")
            return chain
    raise SystemExit(f"break: no chain {index}")


# NETLIST BREAK
# Move the SI net of the skipped flop to the flop after it. The chain becomes
# one flop shorter and the skipped flop hangs off it.
def break_netlist(args, chain):
    skipped = chain["flops"][args.flop - 1]
    following = chain["flops"][args.flop]
    if "/" in skipped or "/" in following:
        raise SystemExit(f"break: flop {args.flop} of chain {args.chain} lies inside a partition")
    with open(args.netlist) as handle:
        text = handle.read()
    source_start, source_end = si_argument(text, skipped)
    source = text[source_start:source_end]
    target_start, target_end = si_argument(text, following)
    text = text[:target_start] + source + text[target_end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"break: chain {args.chain} of {chain['length']} flops, {following} now takes SI from "
          f"{source.strip()}, skipping {skipped}")


# ORDER BREAK
# Swap the names of the flop at the given position and the next one.
def break_order(args):
    with open(args.chain_file) as handle:
        lines = handle.readlines()
    inside = None
    first = None
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[0] == "chain":
            inside = int(fields[1]) == args.chain
        elif inside and fields[0] == "flop" and int(fields[1]) == args.flop:
            first = number
            break
    if first is None:
        raise SystemExit(f"break: chain {args.chain} has no flop {args.flop}")
    earlier, later = lines[first].split(), lines[first + 1].split()
    lines[first] = f"flop {earlier[1]} {earlier[2]} {later[3]}\n"
    lines[first + 1] = f"flop {later[1]} {later[2]} {earlier[3]}\n"
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"break: chain {args.chain} lists {later[3]} at {earlier[1]} and {earlier[3]} at {later[1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("what", choices=["netlist", "order"])
    parser.add_argument("--chain-file", required=True)
    parser.add_argument("--netlist", help="level netlist, for a netlist break")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--flop", type=int, required=True, help="position in the chain file, from 1")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    _, chains = read_chains(args.chain_file)
    chain = find_chain(chains, args.chain, args.flop)
    if args.what == "netlist":
        if not args.netlist:
            raise SystemExit("break: a netlist break needs --netlist")
        break_netlist(args, chain)
    else:
        break_order(args)


if __name__ == "__main__":
    main()
