#!/usr/bin/env python3
"""Add the shift clocks' arcs of a block's scan ports to its functional timing view."""
import argparse
import fnmatch
import re
import sys

HEADER = re.compile(r'^\s*([A-Za-z_]+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
TEMPLATE_USE = re.compile(r'^(\s*[a-z_]+)\(([A-Za-z0-9_]+)\)(\s*\{\s*)$')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;')


class Group:
    def __init__(self, kind, name, start):
        self.kind = kind
        self.name = name
        self.start = start
        self.end = None
        self.children = []


def parse(lines, path):
    root = Group('root', '', -1)
    stack = [root]
    for number, line in enumerate(lines):
        text = line.strip()
        if text.endswith('{'):
            match = HEADER.match(line)
            if not match:
                sys.exit(f'{path}:{number + 1}: cannot read group header: {text}')
            group = Group(match.group(1), match.group(2), number)
            stack[-1].children.append(group)
            stack.append(group)
        elif text == '}':
            if len(stack) == 1:
                sys.exit(f'{path}:{number + 1}: unbalanced brace')
            stack.pop().end = number
        elif '{' in text or '}' in text:
            sys.exit(f'{path}:{number + 1}: brace inside a line: {text}')
    if len(stack) != 1:
        sys.exit(f'{path}: {len(stack) - 1} groups left open')
    libraries = [g for g in root.children if g.kind == 'library']
    if len(libraries) != 1:
        sys.exit(f'{path}: expected one library group, found {len(libraries)}')
    cells = [g for g in libraries[0].children if g.kind == 'cell']
    if len(cells) != 1:
        sys.exit(f'{path}: expected one cell, found {len(cells)}')
    return libraries[0], cells[0]


def pins(cell):
    found = {}
    for group in cell.children:
        if group.kind == 'pin':
            found[group.name] = group
        elif group.kind == 'bus':
            for member in group.children:
                if member.kind == 'pin':
                    found[member.name] = member
    return found


def related_pin(lines, group):
    for number in range(group.start + 1, group.end):
        match = RELATED.match(lines[number])
        if match:
            return match.group(1)
    return None


def is_clock(lines, group):
    return any(re.match(r'^\s*clock\s*:\s*true\s*;', lines[n]) for n in range(group.start + 1, group.end))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--func', required=True, help='the functional timing view')
    parser.add_argument('--shift', help='the shift timing view; without it the functional view is copied')
    parser.add_argument('--ports', default='scan_in[[]* scan_out[[]*', help='scan port patterns')
    parser.add_argument('--clocks', default='shift_clk*', help='shift clock patterns')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    func_lines = open(args.func).read().split('\n')
    if not args.shift:
        open(args.out, 'w').write('\n'.join(func_lines))
        print(f'{args.out}: functional view only')
        return
    shift_lines = open(args.shift).read().split('\n')
    func_library, func_cell = parse(func_lines, args.func)
    shift_library, shift_cell = parse(shift_lines, args.shift)
    port_patterns = args.ports.split()
    clock_patterns = args.clocks.split()
    func_pins = pins(func_cell)
    shift_pins = pins(shift_cell)

    # SHIFT ARCS
    # Copy them from the shift view, because the functional view has no arcs
    # from the shift clocks and a top that reads it could not time the chains.
    templates = {g.name: g for g in shift_library.children if g.kind == 'lu_table_template'}
    used = {}
    inserts = {}
    copied = 0
    ports = 0
    for name, shift_pin in shift_pins.items():
        if not any(fnmatch.fnmatchcase(name, p) for p in port_patterns):
            continue
        if name not in func_pins:
            sys.exit(f'{args.func}: no pin {name}, which the shift view has')
        arcs = []
        for group in shift_pin.children:
            if group.kind != 'timing':
                continue
            related = related_pin(shift_lines, group)
            if related is None:
                sys.exit(f'{args.shift}:{group.start + 1}: timing group without a related pin')
            if not any(fnmatch.fnmatchcase(related, p) for p in clock_patterns):
                continue
            for number in range(group.start, group.end + 1):
                line = shift_lines[number]
                match = TEMPLATE_USE.match(line)
                if match and match.group(2) != 'scalar':
                    template = match.group(2)
                    if template not in templates:
                        sys.exit(f'{args.shift}:{number + 1}: template {template} is not defined')
                    # Rename the template so that it cannot clash with a functional one.
                    used[template] = 'shift_' + template
                    line = f'{match.group(1)}(shift_{template}){match.group(3)}'
                arcs.append(line)
            copied += 1
        if arcs:
            ports += 1
            inserts.setdefault(func_pins[name].end, []).extend(arcs)
    if not copied:
        sys.exit(f'{args.shift}: no arc of {args.clocks} on {args.ports}')

    # SHIFT CLOCK PINS
    for name, shift_pin in shift_pins.items():
        if any(fnmatch.fnmatchcase(name, p) for p in clock_patterns) and is_clock(shift_lines, shift_pin):
            if name not in func_pins:
                sys.exit(f'{args.func}: no pin {name}, which the shift view has')
            if not is_clock(func_lines, func_pins[name]):
                func_lines[func_pins[name].start] += '\n      clock : true;'

    # TEMPLATES AND OUTPUT
    last_template = max(g.end for g in func_library.children if g.kind == 'lu_table_template')
    definitions = []
    for template in sorted(used):
        group = templates[template]
        definitions.append(f'  lu_table_template({used[template]}) {{')
        definitions.extend(shift_lines[group.start + 1:group.end + 1])
    inserts.setdefault(last_template, [])
    inserts[last_template] = definitions + inserts[last_template]

    out = []
    for number, line in enumerate(func_lines):
        if number in inserts and number != last_template:
            out.extend(inserts[number])
        out.append(line)
        if number == last_template:
            out.extend(inserts[number])
    open(args.out, 'w').write('\n'.join(out))
    print(f'{args.out}: {copied} shift arcs on {ports} scan ports, {len(used)} templates')


if __name__ == '__main__':
    main()
