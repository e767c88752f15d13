#!/usr/bin/env python3
import os
import re
import sys

# Clock energy in pJ per edge, rise and fall alike
CLOCK_ENERGY = {
    "fakeram7_64x256": 0.96,
    "fakeram7_256x256": 1.92,
    "fakeram7_2048x39": 1.60,
    "fakeregfile_128x64": 0.40,
}
CLOCK_PINS = {"clk", "rclk", "wclk"}


def rewrite(text, energy):
    lines = text.splitlines(keepends=True)
    in_clock_pin = False
    in_power = False
    changed = 0
    for number, line in enumerate(lines):
        group = re.match(r"\s*(pin|bus)\s*\(\s*(\w+)\s*\)", line)
        if group:
            in_clock_pin = group.group(1) == "pin" and group.group(2) in CLOCK_PINS
            in_power = False
        if in_clock_pin and re.match(r"\s*(rise|fall)_power\s*\(", line):
            in_power = True
        if in_clock_pin and in_power and re.match(r"\s*values\s*\(", line):
            count = len(re.findall(r"[-\d.eE+]+", line.split("(", 1)[1]))
            values = ", ".join(f"{energy:.3f}" for _ in range(count))
            lines[number] = re.sub(r"\(.*\)", f'("{values}")', line, count=1)
            changed += 1
            in_power = False
    return "".join(lines), changed


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sram_liberty.py KIT_LIB_DIR OUT_DIR")
    source_dir, out_dir = sys.argv[1:]
    os.makedirs(out_dir, exist_ok=True)
    for macro, energy in CLOCK_ENERGY.items():
        with open(os.path.join(source_dir, f"{macro}.lib")) as handle:
            text = handle.read()
        clocks = len(re.findall(r"pin\s*\(\s*[rw]?clk\s*\)", text))
        text, changed = rewrite(text, energy)
        if clocks == 0 or changed != 2 * clocks:
            sys.exit(f"{macro}: {changed} clock power tables changed for {clocks} clock pins")
        with open(os.path.join(out_dir, f"{macro}.lib"), "w") as handle:
            handle.write(text)
        print(f"{macro}: {clocks} clock pins at {energy:.3f} pJ per edge")


if __name__ == "__main__":
    main()
