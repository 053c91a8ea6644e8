#!/usr/bin/env python3
"""Raise the Liberty model's input constraints by the paths that the model writer leaves out.

The model writer leaves out each path that passes an arc from one output of a cell to another (the
full adder's CON to SN). flow/views.tcl times every input of the block with those arcs and again with
them disabled, and lists the inputs whose worst setup or hold slack changes (MODE_CORNER.o2o.txt).
This script adds each difference to the matching constraint table of that input in the model: the
rising input's slack change to every value of rise_constraint, the falling one's to fall_constraint,
of the setup groups for setup and the hold groups for hold. The tables keep their slew dependence. A
line that cannot be read, an input that the model does not time, or an input with constraints
against more than one clock edge stops the script, since the change cannot then be placed.
"""
import argparse
import math
import re
import sys
from pathlib import Path

SLACKS = ('setup', 'rise'), ('setup', 'fall'), ('hold', 'rise'), ('hold', 'fall')
# a difference smaller than this is rounding, not a path
SMALLEST_PS = 0.005


def number(text):
    if text in ('INF', '-INF'):
        return math.copysign(math.inf, -1 if text.startswith('-') else 1)
    return float(text)


def read_o2o(path):
    """{port: {(kind, edge): ps}} of the inputs whose slack grows without the arcs, and the arcs."""
    changes, arcs, counted = {}, [], None
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith('#'):
            continue
        match = re.fullmatch(r'input (\S+|\{[^{}]+\}) \{([^{}]*)\} \{([^{}]*)\}', line)
        if match:
            port = match.group(1).strip('{}')
            with_arcs = [number(word) for word in match.group(2).split()]
            without = [number(word) for word in match.group(3).split()]
            if len(with_arcs) != 4 or len(without) != 4:
                raise ValueError(f'{path}: unread line {line!r}')
            deltas = {}
            for slack, before, after in zip(SLACKS, with_arcs, without):
                if math.isinf(before) != math.isinf(after):
                    raise ValueError(f'{path}: {port} {slack[0]} {slack[1]} is timed only {"without" if math.isinf(before) else "with"} the arcs')
                if math.isinf(before):
                    continue
                if after - before < -SMALLEST_PS:
                    raise ValueError(f'{path}: {port} {slack[0]} {slack[1]} slack falls without the arcs ({before} to {after})')
                if after - before > SMALLEST_PS:
                    deltas[slack] = after - before
            if deltas:
                changes[port] = deltas
        elif line.startswith('arc '):
            arcs.append(' '.join(line.split()[1:]))
        elif re.fullmatch(r'inputs \d+', line):
            counted = int(line.split()[1])
        else:
            raise ValueError(f'{path}: unread line {line!r}')
    if counted is None:
        raise ValueError(f'{path}: no inputs line, so the file is incomplete')
    return changes, arcs


def shift_values(lines, delta):
    """The lines of a values(...) attribute with delta added to each number."""
    def shift(match):
        value = round(float(match.group(0)) + delta, 2)
        text = f'{value:.2f}'.rstrip('0').rstrip('.')
        return '0' if text in ('-0', '') else text
    shifted = []
    for line in lines:
        head, quote, rest = line.partition('"')
        body = re.sub(r'"[^"]*"', lambda m: re.sub(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?', shift, m.group(0)), quote + rest)
        shifted.append(head + body)
    return shifted


def edit_timing(block, deltas, port):
    """A timing group's lines with its constraints raised; (lines, related pin, timing type, applied)."""
    related = re.findall(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;', '\n'.join(block), re.M)
    kinds = re.findall(r'^\s*timing_type\s*:\s*"?(\w+)"?\s*;', '\n'.join(block), re.M)
    if len(related) != 1 or len(kinds) != 1:
        raise ValueError(f'{port}: a timing group without one related_pin and one timing_type')
    kind = kinds[0]
    check = 'setup' if kind.startswith('setup_') else 'hold' if kind.startswith('hold_') else None
    if check is None:
        return block, related[0], kind, []
    out, applied = [], []
    index = 0
    while index < len(block):
        line = block[index]
        match = re.match(r'\s*(rise|fall)_constraint\s*\(', line)
        if not match:
            out.append(line)
            index += 1
            continue
        edge = match.group(1)
        delta = deltas.get((check, edge), 0.0)
        out.append(line)
        index += 1
        while index < len(block) and 'values' not in block[index]:
            if block[index].strip() == '}':
                raise ValueError(f'{port}: {kind} {edge}_constraint without values')
            out.append(block[index])
            index += 1
        start = index
        while index < len(block) and not block[index].rstrip().endswith(');'):
            index += 1
        if index == len(block):
            raise ValueError(f'{port}: {kind} {edge}_constraint values without an end')
        values = block[start:index + 1]
        index += 1
        if delta:
            out.extend(shift_values(values, delta))
            applied.append((check, edge, delta))
        else:
            out.extend(values)
    return out, related[0], kind, applied


def edit(text, changes, arcs):
    lines = text.split('\n')
    out = []
    done = {}
    pin = None
    depth = 0
    pin_depth = None
    index = 0
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        match = re.fullmatch(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if match and match.group(1) in changes:
            pin = match.group(1)
            pin_depth = depth
            done[pin] = {'clocks': set(), 'applied': []}
        if pin and re.fullmatch(r'timing\s*\(\s*\)\s*\{', stripped):
            block = [line]
            level = 1
            index += 1
            while index < len(lines) and level:
                block.append(lines[index])
                level += lines[index].count('{') - lines[index].count('}')
                index += 1
            if level:
                raise ValueError(f'{pin}: a timing group without an end')
            edited, related, kind, applied = edit_timing(block, changes[pin], pin)
            if applied:
                done[pin]['clocks'].add((related, kind.split('_', 1)[1]))
                done[pin]['applied'].extend(applied)
                indent = re.match(r'\s*', line).group(0)
                parts = ', '.join(f'{check} {edge} {delta:+.2f} ps' for check, edge, delta in applied)
                out.append(f'{indent}/* raised by make views for the paths through {"; ".join(arcs)}, '
                           f'which the model writer leaves out: {parts} */')
            out.extend(edited)
            continue
        depth += line.count('{') - line.count('}')
        if pin and depth == pin_depth:
            pin = None
        out.append(line)
        index += 1
    for port, deltas in changes.items():
        if port not in done:
            raise ValueError(f'{port}: no such pin in the model')
        applied = {(check, edge) for check, edge, _ in done[port]['applied']}
        missing = set(deltas) - applied
        if missing:
            raise ValueError(f'{port}: the model has no constraint for {", ".join(" ".join(item) for item in sorted(missing))}')
        if len(done[port]['clocks']) > 1:
            raise ValueError(f'{port}: constraints against {len(done[port]["clocks"])} clock edges; the change cannot be placed')
    return '\n'.join(out), done


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--lib', required=True, help='the model, edited in place')
    parser.add_argument('--o2o', required=True, help='the inputs listed by flow/views.tcl')
    args = parser.parse_args()
    try:
        changes, arcs = read_o2o(args.o2o)
        if not changes:
            print(f'model_o2o: {Path(args.lib).name}: no input changes without the output-to-output arcs')
            return 0
        text, done = edit(Path(args.lib).read_text(), changes, arcs)
    except (OSError, ValueError) as error:
        print(f'model_o2o: {error}', file=sys.stderr)
        return 1
    Path(args.lib).write_text(text)
    for port, record in done.items():
        parts = ', '.join(f'{check} {edge} {delta:+.2f} ps' for check, edge, delta in record['applied'])
        print(f'model_o2o: {Path(args.lib).name}: {port} raised ({parts})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
