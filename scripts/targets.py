#!/usr/bin/env python3
import argparse
import sys

PARTITIONS = 4


def read_report(path):
    figures = {}
    failed = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("PASS", "FAIL"):
                if words[0] == "FAIL":
                    failed.append(line.strip())
                continue
            figures[words[0]] = [int(word) for word in words[1:]]
    for key in ("cells", "cells_SL", "chain_lengths", "phase_sizes"):
        if key not in figures:
            sys.exit(f"targets: {path} has no line {key}")
    return figures, failed


def listed(pending, key):
    with open(pending) as handle:
        return any(line.split()[:1] == [key] for line in handle)


def spread_pct(values):
    return 100.0 * (max(values) - min(values)) / min(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    partition, partition_failed = read_report(args.partition)
    top, top_failed = read_report(args.top)
    failures = len(partition_failed) + len(top_failed)

    # WHOLE SLICE
    # One partition layout is placed four times.
    cells = PARTITIONS * partition["cells"][0] + top["cells"][0]
    slvt = PARTITIONS * partition["cells_SL"][0] + top["cells_SL"][0]
    slvt_pct = 100.0 * slvt / cells
    ok = slvt_pct <= 35.0
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} slice_slvt_share       {slvt_pct:.1f}% of {cells} cells, at most 35%")

    lengths = top["chain_lengths"] + PARTITIONS * partition["chain_lengths"]
    ok = len(lengths) == 72
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} slice_chain_count      {len(lengths)} chains")

    # The 72 chains shift together, so the 10% bar holds over all of them. A
    # miss passes only while signoff/pending lists it under chain-spread.
    spread = spread_pct(lengths)
    ratio = sum(top["chain_lengths"]) / sum(partition["chain_lengths"])
    ok = spread <= 10.0
    figure = (f"{min(lengths)} to {max(lengths)} flops, {spread:.1f}% of the shortest, at most 10%; "
              f"the top has {ratio:.2f} of a partition's scan flops")
    if ok:
        print(f"PASS slice_chain_spread     {figure}")
    elif listed(args.pending, "chain-spread"):
        print(f"MISS slice_chain_spread     {figure}; listed in {args.pending} as chain-spread")
    else:
        failures += 1
        print(f"FAIL slice_chain_spread     {figure}; {args.pending} has no row chain-spread")

    phases = [PARTITIONS * p + t for p, t in zip(partition["phase_sizes"], top["phase_sizes"])]
    spread = spread_pct(phases)
    ok = spread <= 5.0
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} slice_phase_spread     {' / '.join(map(str, phases))} flops, "
          f"{spread:.1f}% of the smallest, at most 5%")

    for line in partition_failed + top_failed:
        print(f"level: {line}")
    if failures:
        sys.exit(f"targets: {failures} failed")


if __name__ == "__main__":
    main()
