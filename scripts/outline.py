#!/usr/bin/env python3
import argparse
import math
import re

parser = argparse.ArgumentParser()
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--partition", required=True, help="partition netlist")
parser.add_argument("--top", required=True, help="top netlist")
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

# RULES
PARTITION_UTIL = 0.63
COLUMN_UTIL = 0.62
CHANNEL = 10.0
EAST_STRIP = 3.456         # rows east of the last partition for its tie cells
PARTITIONS = 4
TOP_MARGIN = 2.16          # die edge to core, 8 rows
PARTITION_MARGIN = 0.54    # partition die edge to its rows
ROW = 0.27
SITE = 0.054
MACRO_GRID = 0.192         # common pitch of M4 to M7, so pins and straps stay on track


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


# CELL AND MACRO SIZES
sizes = {}
blocks = set()
for lef in args.lefs:
    name = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and name and words[1] == "BLOCK":
                blocks.add(name)


def scan_twin(master):
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else None


def measure(netlist):
    cells = 0
    cell_area = 0.0
    scan_area = 0.0
    flops = 0
    macro_area = 0.0
    macros = {}
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+\S+\s*\(", line)
            if not match or match.group(1) not in sizes:
                continue
            master = match.group(1)
            width, height = sizes[master]
            if master in blocks:
                macros[master] = macros.get(master, 0) + 1
                macro_area += width * height
                continue
            cells += 1
            cell_area += width * height
            twin = scan_twin(master)
            if twin:
                flops += 1
                scan_area += (sizes[twin][0] - width) * height
    return dict(cells=cells, cell_area=cell_area, scan_area=scan_area, flops=flops,
                macro_area=macro_area, macros=macros)


partition = measure(args.partition)
top = measure(args.top)
top_macro_area = sum(sizes[m][0] * sizes[m][1] * n for m, n in top["macros"].items()
                     if m != "sme_partition")
top["macro_area"] = top_macro_area

# REGION AREAS
# Count every flop at the area of its scan twin. Taps and repair buffers are
# not included and come on top.
partition_need = (partition["cell_area"] + partition["scan_area"] + partition["macro_area"]) / PARTITION_UTIL
column_need = (top["cell_area"] + top["scan_area"] + top["macro_area"]) / COLUMN_UTIL


# OUTLINE
# Bisect for the lowest core height at which a die twice as wide as high
# holds the column and the four partitions with their channels. The partitions
# sit at the north core edge, above a south channel.
def width_needed(core_height):
    partition_core_height = core_height - CHANNEL - 2 * PARTITION_MARGIN
    partition_width = partition_need / partition_core_height + 2 * PARTITION_MARGIN
    column_width = column_need / core_height
    return column_width + CHANNEL + PARTITIONS * partition_width + (PARTITIONS - 1) * CHANNEL + EAST_STRIP


low, high = 50.0, 5000.0
for _ in range(100):
    core_height = (low + high) / 2
    if 2 * (core_height + 2 * TOP_MARGIN) - 2 * TOP_MARGIN < width_needed(core_height):
        low = core_height
    else:
        high = core_height
core_height = snap_up(high, ROW)
die_height = core_height + 2 * TOP_MARGIN
die_width = 2 * die_height
core = (TOP_MARGIN, TOP_MARGIN, snap_down(die_width - TOP_MARGIN - TOP_MARGIN, SITE) + TOP_MARGIN,
        TOP_MARGIN + core_height)

partition_core_height = snap_up(core_height - CHANNEL - 2 * PARTITION_MARGIN, ROW)
partition_height = partition_core_height + 2 * PARTITION_MARGIN
partition_core_width = snap_up(partition_need / partition_core_height, 4 * SITE)
partition_width = partition_core_width + 2 * PARTITION_MARGIN

origins = [None] * PARTITIONS
origin_y = snap_down(core[3] - partition_height, MACRO_GRID)
x = snap_down(core[2] - EAST_STRIP - partition_width, MACRO_GRID)
for index in reversed(range(PARTITIONS)):
    origins[index] = (x, origin_y)
    x = snap_up(x - CHANNEL - partition_width, MACRO_GRID)
column = (core[0], core[1], snap_up(origins[0][0] - CHANNEL, SITE), core[3])

partition_util = (partition["cell_area"] + partition["scan_area"] + partition["macro_area"]) / (
    partition_core_width * partition_core_height)
column_area = (column[2] - column[0]) * (column[3] - column[1])
column_util = (top["cell_area"] + top["scan_area"] + top["macro_area"]) / column_area

with open(args.out, "w") as handle:
    handle.write(f"set die_area {{0 0 {die_width:.3f} {die_height:.3f}}}\n")
    handle.write(f"set core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}\n")
    handle.write(f"set column_area {{{column[0]:.3f} {column[1]:.3f} {column[2]:.3f} {column[3]:.3f}}}\n")
    handle.write(f"set partition_die {{0 0 {partition_width:.3f} {partition_height:.3f}}}\n")
    handle.write(f"set partition_core {{{PARTITION_MARGIN:.3f} {PARTITION_MARGIN:.3f} "
                 f"{partition_width - PARTITION_MARGIN:.3f} {partition_height - PARTITION_MARGIN:.3f}}}\n")
    for index, (px, py) in enumerate(origins):
        handle.write(f"set partition_origin({index}) {{{px:.3f} {py:.3f}}}\n")

with open(args.report, "w") as handle:
    for name, level in (("sme_partition", partition), ("sme_slice", top)):
        handle.write(f"{name}: {level['cells']} cells, {level['cell_area']:.1f} um2, "
                     f"{level['flops']} flops (+{level['scan_area']:.1f} um2 as scan flops), "
                     f"macros {level['macro_area']:.1f} um2\n")
    handle.write(f"die {die_width:.3f} x {die_height:.3f} um, core {core}\n")
    handle.write(f"partition {partition_width:.3f} x {partition_height:.3f} um, "
                 f"utilization {100 * partition_util:.1f}%\n")
    handle.write(f"column {column[2] - column[0]:.3f} x {column[3] - column[1]:.3f} um, "
                 f"utilization {100 * column_util:.1f}%\n")
    handle.write("partition origins " + " ".join(f"({x:.3f}, {y:.3f})" for x, y in origins) + "\n")
