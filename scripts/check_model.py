#!/usr/bin/env python3
"""The block's Liberty models against its netlist with parasitics, port by port."""
import argparse
import math
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_views import cell_of, liberty_pins  # noqa: E402

# Tolerance: 5 ps or 1% of the delay that the figure stands for, whichever is larger (the clock-to-output
# delay at an output, the data delay of the worst path from an input). Both sides share clocks, loads,
# slews, derates and exceptions, so what is left is the model's own error: table interpolation between
# its index points, which stays within a few ps here, and rounding that grows with the delay.
TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.01

CLASSES = {
    'in': [('input-setup', 'rise', 0), ('input-setup', 'fall', 1), ('input-hold', 'rise', 2), ('input-hold', 'fall', 3)],
    'out': [('output-late', 'rise', 0), ('output-late', 'fall', 1), ('output-early', 'rise', 2), ('output-early', 'fall', 3)],
}
CLASS_ORDER = ['ports', 'input-setup', 'input-hold', 'output-late', 'output-early']


def number(text):
    """A figure of the sessions: a float, or None where nothing is timed (INF, -INF, ---)."""
    if text in ('INF', '-INF', '---', 'inf', '-inf'):
        return None
    value = float(text)
    return None if math.isinf(value) or abs(value) >= 1e29 else value


def tcl_words(line):
    """Split a line written by Tcl's list command (braces around words with special characters)."""
    words = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
        elif line[position] == '{':
            depth = 0
            for end in range(position, len(line)):
                depth += {'{': 1, '}': -1}.get(line[end], 0)
                if depth == 0:
                    break
            if depth:
                raise ValueError(f'unbalanced braces in {line!r}')
            words.append(line[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(line) and not line[end].isspace():
                end += 1
            words.append(line[position:end])
            position = end
    return words


def read_ports(path):
    """{port: (direction, kind)} of the netlist session's ports.txt."""
    ports = {}
    for line in Path(path).read_text().splitlines():
        words = tcl_words(line)
        if len(words) != 4 or words[0] != 'port' or words[2] not in ('input', 'output') or words[3] not in ('clock', 'data'):
            raise ValueError(f'{path}: unread line {line!r}')
        ports[words[1]] = (words[2], words[3])
    return ports


def read_timing(path):
    """rows {port: (side, figures, bases)}, edges {port: [(clock, edge, four figures)]}, pins, reach, unread lines."""
    rows, edges, pins, reach, unread = {}, {}, {}, {}, []
    ended = False
    for line in Path(path).read_text().splitlines():
        if line.startswith('#') or not line.strip():
            continue
        if line == 'end':
            ended = True
            continue
        try:
            words = tcl_words(line)
            kind = words[0]
            if kind == 'in' and len(words) == 8:
                rows[words[1]] = ('in', [number(word) for word in words[2:6]], [number(word) for word in words[6:8]])
            elif kind == 'out' and len(words) == 6:
                rows[words[1]] = ('out', [number(word) for word in words[2:6]], [None, None])
            elif kind == 'edge' and len(words) == 8:
                edges.setdefault(words[1], []).append((words[2], words[3], [number(word) for word in words[4:8]]))
            elif kind == 'pin' and len(words) == 3:
                pins.setdefault(words[1], []).append(words[2])
            elif kind in ('loads', 'sources') and len(words) == 3:
                reach[words[1]] = int(words[2])
            else:
                unread.append(line)
        except ValueError:
            unread.append(line)
    if not ended:
        unread.append('(no end line: the session stopped early)')
    return rows, edges, pins, reach, unread


def read_delays(path):
    """genclocks {name: (source, master, plain, port clock, targets)}, refpins {pin: [(clock, edge, figures)]},
    delays [(side, clock, timed clock, reference, value, flags, port)]."""
    genclocks, refpins, delays, unread = {}, {}, [], []
    for line in Path(path).read_text().splitlines():
        if line.startswith('#') or not line.strip():
            continue
        words = tcl_words(line)
        if words[0] == 'genclock' and len(words) >= 6:
            genclocks[words[1]] = (words[2], words[3], words[4] == '1', words[5], words[6:])
        elif words[0] == 'refpin' and len(words) == 8:
            refpins.setdefault(words[1], []).append((words[2], words[3], [number(word) for word in words[4:8]]))
        elif words[0] == 'delay' and len(words) == 8:
            delays.append(tuple(words[1:8]))
        else:
            unread.append(line)
    return genclocks, refpins, delays, unread


def model_pins(lib, top):
    """{pin: (direction, {timing types})} of the Liberty cell."""
    library, cell = cell_of(lib, top)
    pins = {}
    for name, group in liberty_pins(library, cell).items():
        kinds = {timing.attributes.get('timing_type', 'combinational') for timing in group.children('timing')}
        pins[name] = (group.attributes.get('direction', ''), kinds)
    return pins


def bus_of(name):
    found = re.fullmatch(r'(.+)\[(\d+)\]', name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


# wrapper

# an object query of write_sdc, whose braced names may hold brackets: [get_pins {u.q[3]$_DFF_P_/CLK}]
SDC_OBJECT = re.compile(r'\[(get_\w+|all_\w+|current_design)((?:\s+(?:\{[^{}]*\}|[^\s\[\]{}]+))*)\s*\]')
SDC_PATH_OPTIONS = ('-from', '-through', '-to', '-rise_from', '-fall_from', '-rise_through', '-fall_through',
                    '-rise_to', '-fall_to')
CONTEXT_COMMANDS = {'set_load', 'set_case_analysis', 'set_input_transition', 'set_driving_cell', 'set_drive',
                    'set_max_transition', 'set_max_capacitance', 'set_max_fanout', 'set_fanout_load',
                    'set_port_fanout_number', 'set_clock_transition', 'set_clock_latency', 'set_disable_timing',
                    'set_clock_groups', 'set_clock_sense', 'set_sense', 'group_path', 'set_data_check'}
EXCEPTIONS = {'set_false_path', 'set_max_delay', 'set_min_delay', 'set_multicycle_path'}


def sdc_commands(path):
    text = Path(path).read_text().replace('\\\n', ' ')
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith('#'):
            yield ' '.join(line.split())


def sdc_names(arguments):
    names = []
    for braced, bare in re.findall(r'\{([^{}]*)\}|(\S+)', arguments):
        names += braced.split() if braced else ([] if bare.startswith('-') else [bare])
    return names


def sdc_options(command):
    """{option: text} of the path options of an exception, each value a bracketed list of queries."""
    found = {}
    words = re.finditer(r'(-\w+)\s+\[', command)
    for word in words:
        if word.group(1) not in SDC_PATH_OPTIONS:
            continue
        depth, position, braces = 0, word.end() - 1, 0
        while position < len(command):
            char = command[position]
            if char == '{':
                braces += 1
            elif char == '}':
                braces -= 1
            elif not braces and char == '[':
                depth += 1
            elif not braces and char == ']':
                depth -= 1
                if not depth:
                    break
            position += 1
        found[word.group(1)] = command[word.end() - 1:position + 1]
    return found


def write_wrapper(options):
    ports = read_ports(Path(options.netlist_dir) / 'ports.txt')
    genclocks, refpins, delays, unread = read_delays(Path(options.netlist_dir) / 'delays.txt')
    pins = model_pins(options.lib, options.top)
    out = Path(options.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    errors = [f'unread line in delays.txt: {line}' for line in unread]

    # ports: buses whole where the model has every bit in the same direction, else left open
    buses = {}
    for name, (direction, _) in ports.items():
        bus, bit = bus_of(name)
        buses.setdefault(bus, [direction, []])[1].append((bit, name))
    declarations, connections = [], []
    for bus, (direction, bits) in buses.items():
        width = '' if bits[0][0] is None else f'[{max(b for b, _ in bits)}:{min(b for b, _ in bits)}] '
        declarations.append(f'  {direction} {width}{bus};')
        model_bits = [name for name in pins if bus_of(name)[0] == bus]
        if sorted(model_bits) == sorted(name for _, name in bits) \
                and all(pins[name][0] == direction for _, name in bits):
            connections.append(f'.{bus}({bus})')
    verilog = [f'module {options.wrapper_top} ({", ".join(buses)});', *declarations,
               f'  {options.top} u_model ({", ".join(connections)});', 'endmodule', '']
    (out / 'wrapper.v').write_text('\n'.join(verilog))

    # constraints: what names only ports and clocks at ports is carried, the rest is noted
    carried_clocks = set()
    kept = ['# the netlist session\'s constraints that the wrapper carries; see notes.txt',
            'set_units -time ps -capacitance fF']
    dropped = {}
    derates = []
    settings = {}  # clock settings that the wrapper cannot carry, by clock, and those it carries

    def drop(kind, detail):
        dropped.setdefault(kind, []).append(detail)

    for command in sdc_commands(Path(options.netlist_dir) / 'boundary.sdc'):
        word = command.split()[0]
        objects = SDC_OBJECT.findall(command)
        kinds = {kind for kind, _ in objects}
        clocks = [name for kind, names in objects if kind in ('get_clocks', 'all_clocks') for name in sdc_names(names)]
        on_ports = kinds <= {'get_ports', 'get_clocks', 'all_inputs', 'all_outputs', 'all_clocks', 'current_design'}
        if word == 'current_design':
            continue
        if word == 'create_clock':
            name = re.search(r'-name (\S+)', command)
            if on_ports and name and 'get_ports' in kinds:
                carried_clocks.add(name.group(1))
                kept.append(command)
            else:
                drop('clock', f'{command}: no port of the model carries it')
        elif word == 'create_generated_clock':
            name = re.search(r'-name (\S+)', command).group(1)
            if on_ports:
                carried_clocks.add(name)
                kept.append(command)
            else:
                settings.setdefault(name, [])
        elif word in ('set_clock_uncertainty', 'set_propagated_clock'):
            named = clocks or [command.split()[-1]]
            if all(clock in carried_clocks for clock in named):
                kept.append(command)
            setting = SDC_OBJECT.sub('', command) if clocks else command.rsplit(' ', 1)[0]
            settings.setdefault(' '.join(named), []).append(setting.strip())
        elif word in ('set_input_delay', 'set_output_delay'):
            if '-reference_pin' in command or not on_ports or not all(clock in carried_clocks for clock in clocks):
                errors.append(f'port delay the wrapper cannot carry: {command}')
            else:
                kept.append(command)
        elif word == 'set_timing_derate' and not objects:
            # a global derate is the chip's too: the model's delay arcs are nominal and take it at the
            # top like any cell's, while its constraint arcs already hold the block's
            kept.append(command)
        elif word == 'set_timing_derate':
            derates.append(command.replace('set_timing_derate ', '').replace('[get_lib_cells ', '['))
        elif word in EXCEPTIONS or word in CONTEXT_COMMANDS:
            if on_ports and all(clock in carried_clocks for clock in clocks):
                kept.append(command)
                continue
            inside = {}
            brief = command
            for option, text in sdc_options(command).items():
                count = sum(len(sdc_names(names)) for kind, names in SDC_OBJECT.findall(text)
                            if kind in ('get_pins', 'get_cells', 'get_nets'))
                if count:
                    inside[option] = count
                    brief = brief.replace(text, f'[{count} pins inside the block]')
            if word in EXCEPTIONS and set(inside) <= {'-from', '-rise_from', '-fall_from'} and inside:
                effect = (f'it starts at {sum(inside.values())} pins inside the block, and no compared figure '
                          '(input slack, output arrival) depends on it')
            else:
                effect = 'the compared figures may depend on it'
            drop('exception' if word in EXCEPTIONS else 'setting', f'{brief}: {effect}')
        else:
            errors.append(f'constraint not understood: {command}')
    (out / 'wrapper.sdc').write_text('\n'.join(kept) + '\n')
    if derates:
        drop('derate', f'set_timing_derate {"; ".join(derates)}: on cells inside the block, which the model\'s '
             'constraint arcs hold; the delay arcs are compared')

    # generated clocks on pins inside the block, with their settings beside those of their port clock
    for name, (source, master, plain, port_clock, targets) in genclocks.items():
        if name in carried_clocks:
            continue
        own = sorted(settings.get(name, []))
        stand_in = sorted(settings.get(port_clock, []))
        if plain and port_clock in carried_clocks:
            same = 'the same settings' if own == stand_in else f'other settings ({"; ".join(stand_in)})'
            drop('generated clock', f'{name} at {" ".join(targets)} from {source} ({"; ".join(own)}): the model has '
                 f'no such pin; ports timed against it are timed against {port_clock}, with {same}, on both sides')
        else:
            errors.append(f'generated clock {name} at {" ".join(targets)}: no clock at a port stands for it')

    # port delays counted from a pin inside the block, and clocks standing in for generated ones
    references = {}
    moved = {}
    for side, clock, timed, reference, value, flags, port in delays:
        if reference != '-':
            references.setdefault((reference, clock, side), set()).add(port)
        if timed != clock:
            moved.setdefault((clock, timed, side), set()).add(port)
        elif clock not in carried_clocks:
            errors.append(f'{side}put delay of {port} against {clock}, a clock the wrapper does not have')
    for (clock, timed, side), named in sorted(moved.items()):
        drop('clock of a port delay', f'set_{side}put_delay -clock {clock} on {len(named)} {side}put ports: '
             f'timed against {timed} on both sides')
    for (reference, clock, side), named in sorted(references.items()):
        rising = [figures for pin_clock, edge, figures in refpins.get(reference, []) if edge == '^']
        arrival = (f', clock arrival {rising[0][0]:.1f} to {rising[0][1]:.1f} ps'
                   if rising and None not in rising[0][:2] else '')
        drop('reference pin', f'set_{side}put_delay -reference_pin {reference} ({clock}{arrival}) on {len(named)} '
             f'{side}put ports: the model has no such pin; both sides time these ports at zero against the port clock')

    with open(out / 'notes.txt', 'w') as stream:
        for kind, details in dropped.items():
            for detail in details:
                stream.write(f'not-carried\t{kind}\t{detail}\n')
        for error in errors:
            stream.write(f'error\twrapper\t{error}\n')
    return 0


# compare

class Report:
    """The report's lines; with brief, the console gets only the first lines of each class's port FAILs."""

    def __init__(self, brief=None):
        self.failures = 0
        self.lines = []
        self.brief = brief
        self.shown = {}

    def line(self, text, group=None):
        self.lines.append(text)
        if group is not None and self.brief is not None:
            self.shown[group] = self.shown.get(group, 0) + 1
            if self.shown[group] > self.brief:
                return
        print(text)

    def fail(self, mode, corner, kind, port, detail):
        self.failures += 1
        self.line(f'FAIL {mode} {corner} {kind} {port} {detail}', (mode, corner, kind))

    def held_back(self, mode, corner, kind):
        count = self.shown.get((mode, corner, kind), 0) - (self.brief or 0)
        if self.brief is not None and count > 0:
            print(f'  ... {count} more FAIL lines of {mode} {corner} {kind} in the report')


def tolerance(base):
    return max(TOLERANCE_PS, TOLERANCE_SHARE * abs(base)) if base is not None else TOLERANCE_PS


def compare_pair(report, mode, corner, netlist_dir, model_dir, lib, top):
    netlist_dir, model_dir = Path(netlist_dir), Path(model_dir)
    label = f'{mode} {corner}'
    try:
        ports = read_ports(netlist_dir / 'ports.txt')
        genclocks, _, _, delay_unread = read_delays(netlist_dir / 'delays.txt')
        netlist_rows, netlist_edges, _, reach, netlist_unread = read_timing(netlist_dir / 'timing.txt')
        model_rows, model_edges, model_pin_rows, _, model_unread = read_timing(model_dir / 'timing.txt')
        notes = [line.split('\t') for line in (model_dir / 'notes.txt').read_text().splitlines()]
        pins = model_pins(lib, top)
    except (OSError, ValueError, IndexError) as error:
        report.fail(mode, corner, 'session', '-', f'could not run or read: {error}')
        for kind in CLASS_ORDER:
            report.line(f'FAIL {label} {kind}: not compared')
        return

    # what the wrapper could not carry, and lines that could not be read
    for note in notes:
        if len(note) != 3 or note[0] not in ('not-carried', 'error'):
            report.fail(mode, corner, 'session', '-', f'unread line in notes.txt: {note}')
        elif note[0] == 'error':
            report.fail(mode, corner, 'session', '-', note[2])
        else:
            report.line(f'NOTE {label} not carried ({note[1]}): {note[2]}')
    for side, lines in (('netlist', netlist_unread + delay_unread), ('model', model_unread)):
        for line in lines:
            report.fail(mode, corner, 'session', '-', f'unread line of the {side} side: {line}')
    report.held_back(mode, corner, 'session')

    # ports: the model has every port of the netlist, in the same direction, and the wrapper reaches it
    amiss = []
    for name, (direction, _) in sorted(ports.items()):
        if name not in pins:
            amiss.append((name, 'the model has no such pin'))
        elif pins[name][0] != direction:
            amiss.append((name, f'the model has it as {pins[name][0]}, the netlist as {direction}'))
        elif f'u_model/{name}' not in model_pin_rows.get(name, []):
            amiss.append((name, 'the wrapper port does not reach the model pin'))
        elif name not in netlist_rows or name not in model_rows:
            amiss.append((name, f'no figures from the {"netlist" if name not in netlist_rows else "model"} side'))
    amiss += [(name, 'the model has a pin that the netlist has not') for name in sorted(set(pins) - set(ports))]
    for name, problem in amiss:
        report.fail(mode, corner, 'ports', name, problem)
    report.held_back(mode, corner, 'ports')
    report.line(f'{"FAIL" if amiss else "PASS"} {label} ports: {len(ports)} netlist ports, {len(pins)} model pins, '
                f'{len(amiss)} amiss')

    # clock names of the netlist side as the model side has them
    def port_clock(clock):
        return genclocks[clock][3] if clock in genclocks and genclocks[clock][2] else clock

    def clocks_of(edges, mapped):
        return sorted({(port_clock(clock) if mapped else clock, edge) for clock, edge, figures in edges
                       if any(value is not None for value in figures)})

    # inputs bounded by a maximum delay that ignores clock latency: a setup arc cannot hold that bound,
    # since the capture register's insertion delay is inside the arc, so their setup is not compared
    bounded = set()
    for command in sdc_commands(model_dir / 'wrapper.sdc'):
        if command.startswith('set_max_delay') and '-ignore_clock_latency' in command:
            for option, text in sdc_options(command).items():
                if option == '-from':
                    bounded.update(name for kind, names in SDC_OBJECT.findall(text) if kind == 'get_ports'
                                   for name in sdc_names(names))
    if bounded:
        report.line(f'NOTE {label} input-setup not compared at {len(bounded)} ports bounded by set_max_delay '
                    f'-ignore_clock_latency, which no Liberty arc holds: {" ".join(sorted(bounded))}')

    # figures, port by port; a figure timed on one side only is a failure, and so are launch or
    # capture clocks that differ
    worst = {klass: None for klass in CLASS_ORDER[1:]}
    tally = {klass: {'both': 0, 'one side': 0, 'beyond': 0, 'clocks': 0} for klass in CLASS_ORDER[1:]}
    misses = {klass: [] for klass in CLASS_ORDER[1:]}
    untimed = []
    for name, (direction, kind) in sorted(ports.items()):
        if kind == 'clock' or name not in netlist_rows or name not in model_rows:
            continue
        side, netlist_figures, bases = netlist_rows[name]
        model_figures = model_rows[name][1]
        if all(value is None for value in netlist_figures + model_figures):
            untimed.append(name)
            continue
        netlist_clocks = clocks_of(netlist_edges.get(name, []), True)
        model_clocks = clocks_of(model_edges.get(name, []), False)
        if netlist_clocks != model_clocks:
            klass = CLASSES[side][0][0]
            tally[klass]['clocks'] += 1
            misses[klass].append((name, 'clock edges: netlist '
                                  + (' '.join(''.join(pair) for pair in netlist_clocks) or 'none') + ', model '
                                  + (' '.join(''.join(pair) for pair in model_clocks) or 'none')))
        for klass, edge, index in CLASSES[side]:
            if klass == 'input-setup' and name in bounded:
                continue
            a, b = netlist_figures[index], model_figures[index]
            if a is None and b is None:
                continue
            if a is None or b is None:
                tally[klass]['one side'] += 1
                misses[klass].append((name, f'{edge}: netlist {"untimed" if a is None else f"{a:.2f}"}, model '
                                      + ('untimed: the model has no arc for it' if b is None
                                         else f'{b:.2f}: an arc that the netlist does not time')))
                continue
            tally[klass]['both'] += 1
            base = a if side == 'out' else bases[0 if klass == 'input-setup' else 1]
            difference = b - a
            limit = tolerance(base)
            if worst[klass] is None or abs(difference) > abs(worst[klass][0]):
                worst[klass] = (difference, name, edge, limit)
            if abs(difference) > limit:
                tally[klass]['beyond'] += 1
                misses[klass].append((name, f'{edge}: netlist {a:.2f}, model {b:.2f}, difference {difference:+.2f} ps, '
                                      f'tolerance {limit:.2f} ps'))
    for klass in CLASS_ORDER[1:]:
        for name, detail in misses[klass]:
            report.fail(mode, corner, klass, name, detail)
        report.held_back(mode, corner, klass)
        found = worst[klass]
        figure = (f'worst difference {found[0]:+.2f} ps at {found[1]} {found[2]} (tolerance there {found[3]:.2f} ps)'
                  if found else 'nothing compared')
        counts = tally[klass]
        verdict = 'FAIL' if misses[klass] or not counts['both'] else 'PASS'
        report.line(f'{verdict} {label} {klass}: {counts["both"]} figures on both sides, {counts["beyond"]} beyond '
                    f'tolerance, {counts["one side"]} timed on one side only, {counts["clocks"]} clock mismatches, '
                    f'on {len({name for name, _ in misses[klass]})} ports; {figure}')
    # ports that neither side times, told apart by what the netlist has at them
    constant = set()
    for line in (netlist_dir / 'boundary.sdc').read_text().splitlines():
        if line.startswith('set_case_analysis'):
            constant.update(name for kind, names in SDC_OBJECT.findall(line) if kind == 'get_ports'
                            for name in sdc_names(names))
    reasons = {}
    for name in untimed:
        if name not in reach:
            report.fail(mode, corner, 'session', name, 'untimed on both sides, and the netlist side does not say why')
        elif name in constant:
            reasons.setdefault('held constant by set_case_analysis', []).append(name)
        elif reach[name] == 0:
            reasons.setdefault('unconnected inside the block' if ports[name][0] == 'input'
                               else 'reached by no register or input (driven from a constant)', []).append(name)
        else:
            reasons.setdefault('connected, but left untimed by the constraints (such as a clock port of the '
                               'other mode)', []).append(name)
    for reason, names in reasons.items():
        report.line(f'NOTE {label} untimed on both sides, {reason}: {len(names)} ports: {" ".join(names)}')
    clocks = sorted(name for name, (_, kind) in ports.items() if kind == 'clock')
    report.line(f'NOTE {label} clock ports, not compared as data: {" ".join(clocks)}')


PORT_LINE = re.compile(r'FAIL (\S+ \S+ \S+ \S+) (rise|fall): netlist (\S+), model (.*)$')


def port_lines(path):
    """{(mode corner class port, edge): model figure or None} of a report's port FAIL lines."""
    found = {}
    for line in Path(path).read_text().splitlines():
        match = PORT_LINE.match(line)
        if match:
            model = re.match(r'(-?[\d.]+)', match.group(4))
            found[(match.group(1), match.group(2))] = float(model.group(1)) if model else None
    return found


def expect(options):
    bad, built = port_lines(options.bad), port_lines(options.built)
    missing = 0
    for entry in Path(options.expected).read_text().split('\n'):
        if not entry.strip():
            continue
        failed = {edge: value for (name, edge), value in bad.items() if name == entry}
        seen = [edge for edge, value in failed.items()
                if (entry, edge) not in built or value is None or built[(entry, edge)] is None
                or abs(value - built[(entry, edge)]) > TOLERANCE_PS]
        if not failed:
            print(f'no FAIL line for {entry}')
            missing += 1
        elif not seen:
            print(f'{entry} fails as with the built model: the edit was not seen')
            missing += 1
        else:
            print(f'expected FAIL {entry} {" ".join(sorted(seen))}')
    return 1 if missing else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest='command', required=True)
    wrapper = commands.add_parser('wrapper')
    wrapper.add_argument('--top', required=True)
    wrapper.add_argument('--wrapper-top', required=True)
    wrapper.add_argument('--lib', required=True)
    wrapper.add_argument('--netlist-dir', required=True)
    wrapper.add_argument('--out-dir', required=True)
    compare = commands.add_parser('compare')
    compare.add_argument('--top', required=True)
    compare.add_argument('--report', help='file for the whole report')
    compare.add_argument('--brief', type=int, help='print at most this many port FAIL lines of a class')
    compare.add_argument('--pair', nargs=5, action='append', required=True,
                         metavar=('MODE', 'CORNER', 'NETLIST_DIR', 'MODEL_DIR', 'LIB'))
    check = commands.add_parser('expect')
    check.add_argument('--expected', required=True, help='MODE CORNER CLASS PORT a line')
    check.add_argument('--bad', required=True, help='report on the bad model')
    check.add_argument('--built', required=True, help='report on the built model')
    options = parser.parse_args()
    if options.command == 'wrapper':
        return write_wrapper(options)
    if options.command == 'expect':
        return expect(options)
    report = Report(options.brief)
    report.line(f'model check: tolerance {TOLERANCE_PS:g} ps or {TOLERANCE_SHARE:.0%} of the delay that a figure '
                'stands for, whichever is larger')
    for mode, corner, netlist_dir, model_dir, lib in options.pair:
        compare_pair(report, mode, corner, netlist_dir, model_dir, lib, options.top)
    report.line(f'model check: {report.failures} failed')
    if options.report:
        Path(options.report).write_text('\n'.join(report.lines) + '\n')
    return 1 if report.failures else 0


if __name__ == '__main__':
    sys.exit(main())
