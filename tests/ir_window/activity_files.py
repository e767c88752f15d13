#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from netlist import Flat, base_name, read_cell_pins, read_modules  # noqa: E402
from scan_bench import cell_wrappers, stub_modules  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="layout netlists, the level's first")
    parser.add_argument("--top", default="sme_partition", help="module of the level")
    parser.add_argument("--design", required=True, help="the level's design file")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-model", nargs="*", default=[], help="models of the level's SRAMs")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = arguments()
    model_files = sorted(glob.glob(os.path.join(args.models, "asap7sc7p5t_*.v")))
    if not model_files:
        sys.exit(f"activity: no cell models in {args.models}")
    cells = {base_name(name): pins for name, pins in read_cell_pins(model_files).items()}
    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"activity: no module {args.top} in {' '.join(args.netlist)}")
    flat = Flat(modules, args.top)
    used = {master for master, name, pins in flat.cells if base_name(master) in cells}

    # CELLS, STUBS AND NETLIST COPY
    # Drop the stubs of SRAMs that have a bench model, so that only taps and
    # fill become empty modules.
    modelled = {os.path.splitext(os.path.basename(path))[0] for path in args.macro_model}
    stubs, stubbed = stub_modules(flat, cells, modules)
    stubs = re.sub(r"^module (%s)\b.*?^endmodule\n" % "|".join(modelled), "", stubs, flags=re.S | re.M) \
        if modelled else stubs
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "cells.v"), "w") as handle:
        handle.write(cell_wrappers(used, cells))
    with open(os.path.join(args.out, "stubs.v"), "w") as handle:
        handle.write(stubs)
    timed = re.compile(r"^(\s*)((?:SDFH|DFF)\w*_ASAP7_75t_(?:R|L|SL)) ", re.M)
    copies = []
    for path in args.netlist:
        with open(path) as source:
            text = source.read()
        name = re.search(r"^\s*module\s+(\S+)", text, re.M).group(1)
        copies.append(f"{name}.v")
        with open(os.path.join(args.out, copies[-1]), "w") as handle:
            handle.write(timed.sub(r"\1\2_timed ", text))

    # FILE LIST
    # Keep the bench and the RTL of every module that no netlist defines, so
    # that the partition's check runs the slice in RTL around the netlist.
    with open(args.design) as handle:
        design = json.load(handle)
    sources = [path for path in design["files"] + design["bench"]["files"]
               if os.path.splitext(os.path.basename(path))[0] not in modules]
    with open(os.path.join(args.out, "files.f"), "w") as listing:
        for path in sources + args.macro_model:
            listing.write(f"{os.path.abspath(path)}\n")
        for name in copies + ["cells.v", "stubs.v"]:
            listing.write(f"{os.path.abspath(os.path.join(args.out, name))}\n")
        for path in model_files:
            listing.write(f"{os.path.abspath(path)}\n")
        listing.write(f"{os.path.join(HERE, 'window_dump.sv')}\n")
    kept = [name for name in stubbed if name not in modelled]
    print(f"activity: {len(flat.cells)} cells, {len(used)} kit masters, stubs for {', '.join(kept) or 'none'}")


if __name__ == "__main__":
    main()
