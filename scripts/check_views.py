#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith('/*') or token == '\\\n':
            continue
        yield token


def parse_liberty(path):
    stream = list(tokens(Path(path).read_text()))
    position = 0
    root = Group('file', [])
    stack = [root]
    while position < len(stream):
        token = stream[position]
        if token == '}':
            stack.pop()
            position += 1
            continue
        if token == ';':
            position += 1
            continue
        following = stream[position + 1] if position + 1 < len(stream) else ''
        if following == ':':
            end = position + 2
            while end < len(stream) and stream[end] not in (';', '}'):
                end += 1
            value = ' '.join(stream[position + 2:end]).strip('"')
            stack[-1].attributes[token] = value
            position = end
        elif following == '(':
            end = stream.index(')', position)
            args = [item.strip('"') for item in stream[position + 2:end] if item != ',']
            if end + 1 < len(stream) and stream[end + 1] == '{':
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(token, []).append(args)
                position = end + 1
        else:
            raise ValueError(f'{path}: unexpected token {token!r}')
    if len(stack) != 1:
        raise ValueError(f'{path}: unbalanced braces')
    return root


def cell_of(path, top):
    root = parse_liberty(path)
    for library in root.children('library'):
        for cell in library.children('cell'):
            if cell.args and cell.args[0] == top:
                return library, cell
    raise ValueError(f'{path}: no cell {top}')


def bus_bits(library, cell, bus):
    name = bus.attributes.get('bus_type', '')
    for scope in (cell, library):
        for kind in scope.children('type'):
            if kind.args and kind.args[0] == name:
                first = int(kind.attributes['bit_from'])
                last = int(kind.attributes['bit_to'])
                step = 1 if last >= first else -1
                return [f'{bus.args[0]}[{bit}]' for bit in range(first, last + step, step)]
    raise ValueError(f'bus {bus.args[0]} has no type {name}')


def liberty_pins(library, cell):
    pins = {}
    for pin in cell.children('pin'):
        pins[pin.args[0]] = pin
    for bus in cell.children('bus'):
        for bit in bus_bits(library, cell, bus):
            pins[bit] = bus
        for pin in bus.children('pin'):
            pins[pin.args[0]] = pin
    return pins


def netlist_ports(path, top):
    text = Path(path).read_text()
    start = re.search(rf'^\s*module\s+{re.escape(top)}\b', text, re.M)
    if not start:
        raise ValueError(f'{path}: no module {top}')
    body = text[start.end():text.index('endmodule', start.end())]
    ports = set()
    for direction, msb, lsb, names in re.findall(r'^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);', body, re.M):
        for name in (item.strip() for item in names.split(',')):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f'{name}[{bit}]' for bit in range(low, high + 1))
            else:
                ports.add(name)
    if not ports:
        raise ValueError(f'{path}: module {top} has no ports')
    return ports


def clock_ports(sdc):
    ports = set()
    for line in Path(sdc).read_text().splitlines():
        found = re.match(r'\s*create_clock\b.*\[get_ports\s+\{?([^\]\}]+)\}?\]', line)
        if found:
            ports.update(found.group(1).split())
    if not ports:
        raise ValueError(f'{sdc}: no clock on a port')
    return ports


def clock_to_output(pin):
    arcs = {}
    for timing in pin.children('timing'):
        kind = timing.attributes.get('timing_type', 'combinational')
        if kind not in ('rising_edge', 'falling_edge'):
            continue
        # the model keeps its early delays in the arcs that carry an sdf_cond
        side = 'early' if 'sdf_cond' in timing.attributes else 'late'
        for table in timing.groups:
            if table.kind in ('cell_rise', 'cell_fall'):
                values = [float(number) for row in table.attributes.get('values', []) for item in row
                          for number in item.replace(',', ' ').split()]
                arcs[(timing.attributes.get('related_pin', ''), kind, side, table.kind)] = values
    return arcs


failures = 0


def judge(ok, name, detail):
    global failures
    print(f'{"PASS" if ok else "FAIL"} {name:<14} {detail}')
    if not ok:
        failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--constraints', required=True, help='folder of MODE.sdc')
    parser.add_argument('--modes', nargs='+', required=True)
    parser.add_argument('--corners', nargs=2, required=True, metavar=('SLOW', 'FAST'))
    parser.add_argument('--output', required=True, help='output port of a register')
    parser.add_argument('views')
    options = parser.parse_args()

    ports = netlist_ports(options.netlist, options.top)
    slow, fast = options.corners
    for mode in options.modes:
        clocks = clock_ports(Path(options.constraints) / f'{mode}.sdc')
        arcs = {}
        for corner in options.corners:
            name = f'{mode}_{corner}'
            path = Path(options.views) / f'{options.top}_{name}.lib'
            try:
                library, cell = cell_of(path, options.top)
            except (OSError, ValueError) as error:
                judge(False, f'read {name}', str(error))
                continue
            pins = liberty_pins(library, cell)
            missing = sorted(ports - set(pins))
            judge(not missing, f'ports {name}',
                  f'{len(ports) - len(missing)} of {len(ports)} netlist ports'
                  + (f', missing {" ".join(missing[:8])}' if missing else ''))
            unmarked = sorted(port for port in clocks
                              if port not in pins or pins[port].attributes.get('clock') != 'true')
            judge(not unmarked, f'clocks {name}',
                  f'{" ".join(sorted(clocks))}' + (f', not marked {" ".join(unmarked)}' if unmarked else ' marked'))
            if options.output in pins:
                arcs[corner] = clock_to_output(pins[options.output])
        if slow not in arcs or fast not in arcs:
            judge(False, f'corners {mode}', f'no pin {options.output} in both corners')
            continue
        shared = sorted(set(arcs[slow]) & set(arcs[fast]))
        if not shared:
            judge(False, f'corners {mode}', f'{options.output} has no clock-to-output arc in both corners')
            continue
        slower = []
        for key in shared:
            pairs = list(zip(arcs[fast][key], arcs[slow][key]))
            if not pairs or any(fast_value >= slow_value for fast_value, slow_value in pairs):
                slower.append('/'.join(key))
        late = [key for key in shared if key[2] == 'late'] or shared
        worst = {corner: max((value for key in late for value in arcs[corner][key]), default=float('nan'))
                 for corner in (slow, fast)}
        judge(not slower, f'corners {mode}',
              f'{options.output} clock-to-output up to {worst[fast]:g} at {fast} and {worst[slow]:g} at {slow}'
              + (f', not faster at {fast}: {" ".join(slower)}' if slower else ''))

    print(f'view check: {failures} failed')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
