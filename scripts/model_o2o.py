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

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_text import pin_span, shift_tables, timing_groups  # noqa: E402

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


def rounded(value):
    """A table value as the router writes it: two decimals at most, no trailing zeros."""
    text = f'{round(value, 2):.2f}'.rstrip('0').rstrip('.')
    return '0' if text in ('-0', '') else text


def describe(applied):
    return ', '.join(f'{check} {edge} {delta:+.2f} ps' for check, edge, delta in applied)


def edit_pin(text, port, deltas, arcs):
    """The model's text with one pin's setup and hold tables raised, and what was raised."""
    start, end = pin_span(text, port)
    body = text[start:end]
    clocks, applied = set(), []
    for group in reversed(timing_groups(body)):
        block = group.group(0)
        related = re.findall(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;', block, re.M)
        kinds = re.findall(r'^\s*timing_type\s*:\s*"?(\w+)"?\s*;', block, re.M)
        if len(related) != 1 or len(kinds) != 1:
            raise ValueError(f'{port}: a timing group without one related_pin and one timing_type')
        check = kinds[0].split('_')[0]
        if check not in ('setup', 'hold'):
            continue
        raised = []
        for edge in ('rise', 'fall'):
            delta = deltas.get((check, edge))
            if delta:
                try:
                    block = shift_tables(block, [f'{edge}_constraint'], lambda value, delta=delta: rounded(value + delta))
                except ValueError as error:
                    raise ValueError(f'{port}: {kinds[0]}: {error}') from None
                raised.append((check, edge, delta))
        if raised:
            clocks.add((related[0], kinds[0].split('_', 1)[1]))
            applied = raised + applied
            note = (f'      /* raised by make views for the paths through {"; ".join(arcs)}, '
                    f'which the model writer leaves out: {describe(raised)} */\n')
            body = body[:group.start()] + note + block + body[group.end():]
    missing = set(deltas) - {(check, edge) for check, edge, _ in applied}
    if missing:
        raise ValueError(f'{port}: the model has no constraint for {", ".join(" ".join(item) for item in sorted(missing))}')
    if len(clocks) > 1:
        raise ValueError(f'{port}: constraints against {len(clocks)} clock edges; the change cannot be placed')
    return text[:start] + body + text[end:], applied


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
        text = Path(args.lib).read_text()
        done = {}
        for port, deltas in changes.items():
            text, done[port] = edit_pin(text, port, deltas, arcs)
    except (OSError, ValueError) as error:
        print(f'model_o2o: {error}', file=sys.stderr)
        return 1
    Path(args.lib).write_text(text)
    for port, applied in done.items():
        print(f'model_o2o: {Path(args.lib).name}: {port} raised ({describe(applied)})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
