#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

The registers whose next state differs are given. Their new input cones are
taken from the resynthesized netlist down to the first nets whose function
already exists in the routed netlist, and only the gates above those nets are
added. Functions are compared by simulation over the cones' support, with random
patterns and with single-variable flips from several base patterns, so that
wide compares, which random patterns leave at 0, are told apart. Each changed
register's patched next state is then proved against the resynthesized one,
exhaustively over a small support and by an SMT solver above that, and the cones
of registers that fail are built again with every match proved. The whole
patched netlist is proved afterwards by an equivalence check.
"""

import argparse
import collections
import gzip
import random
import re
import subprocess
import sys


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = group_body(text, match.end() - 1)
            opaque = bool(re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            outputs = [function for direction, function in pins.values() if direction == "output"]
            opaque = opaque or "bus (" in body or not outputs or None in outputs
            cells[name] = {"opaque": opaque, "pins": pins}
    return cells


def group_body(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:index]
    raise ValueError("unbalanced group")


def compile_function(expression, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()]|\S", expression)
    python = []
    for token in tokens:
        if token == "!":
            python.append("~")
        elif token == "*":
            python.append("&")
        elif token == "+":
            python.append("|")
        elif token in "()^":
            python.append(token)
        elif token in inputs:
            python.append("v[%r]" % token)
        elif token in ("0", "1"):
            python.append("(0 if %s == '0' else m)" % token)
        else:
            raise ValueError("unknown token %r in %r" % (token, expression))
    code = "lambda v, m: (%s) & m" % " ".join(python)
    # liberty binds xor tighter than and, python looser: every xor in the kit's functions is
    # written inside its own parentheses, which is checked here
    if "^" in expression and not re.fullmatch(r"[^\^]*(\([^()]*\^[^()]*\)[^\^]*)*", expression):
        raise ValueError("xor without its own parentheses in %r" % expression)
    return eval(code)


def smt_function(expression, arguments):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()01]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def chain(operator, symbol, lower):
        items = [lower()]
        while peek() == symbol:
            take()
            items.append(lower())
        return items[0] if len(items) == 1 else "(%s %s)" % (operator, " ".join(items))

    def factor():
        token = take()
        if token == "!":
            return "(not %s)" % factor()
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError("unbalanced %r" % expression)
            return inner
        if token in ("0", "1"):
            return "false" if token == "0" else "true"
        return arguments[token]

    def exclusive():
        return chain("xor", "^", factor)

    def both():
        return chain("and", "*", exclusive)

    def either():
        return chain("or", "+", both)

    result = either()
    if peek() is not None:
        raise ValueError("unread tokens in %r" % expression)
    return result


class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.pins = {}
        self.status = {}
        self.location = {}
        self.ports = {}
        self.driver = {}
        self.loads = {}
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "port":
                    _, name, direction, net = fields
                    self.ports[name] = (direction, net)
                    if direction == "INPUT":
                        self.driver[net] = ("port", name)
                    else:
                        self.loads.setdefault(net, []).append(("port", name))
                elif fields[0] == "cell":
                    _, instance, master, status, x, y = fields
                    self.masters[instance] = master
                    self.status[instance] = status
                    self.location[instance] = (int(x), int(y))
                    self.pins[instance] = {}
                elif fields[0] == "pin":
                    _, pin, direction, net = fields
                    self.pins[instance][pin] = net
                    if direction == "OUTPUT":
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))
                else:
                    raise ValueError("unread line in %s: %r" % (path, line))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="connections of the routed database")
    parser.add_argument("--new", required=True, help="connections of the resynthesized netlist")
    parser.add_argument("--changed", required=True, help="registers whose next state differs, one a line")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--prefix", required=True, help="name prefix of added cells and nets")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--random", type=int, default=1024)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    old = Netlist(args.old)
    new = Netlist(args.new)
    held = {}
    for setting in args.hold:
        port, value = setting.split("=")
        held[port] = int(value)
    # the database escapes the brackets of bus bits in instance names
    with open(args.changed) as handle:
        changed = []
        for line in handle:
            if line.strip():
                name = line.split()[0]
                if name not in old.masters:
                    name = name.replace("[", "\\[").replace("]", "\\]")
                changed.append(name)
    if not changed:
        sys.exit("eco patch: no changed register is listed")

    compiled = {}

    def cell_kind(netlist, instance):
        master = netlist.masters[instance]
        if master not in library:
            return "opaque"
        return "opaque" if library[master]["opaque"] else "logic"

    def function_of(master, pin):
        key = (master, pin)
        if key not in compiled:
            direction, expression = library[master]["pins"][pin]
            if expression is None:
                raise ValueError("%s/%s has no function" % (master, pin))
            inputs = [name for name, (kind, _) in library[master]["pins"].items() if kind == "input"]
            compiled[key] = (compile_function(expression, inputs), inputs)
        return compiled[key]

    def variable_of(netlist, net):
        source = netlist.driver.get(net)
        if source is None:
            raise ValueError("net %s has no driver" % net)
        instance, pin = source
        if instance == "port":
            return ("port", pin)
        if cell_kind(netlist, instance) == "opaque":
            return (instance, pin)
        return None

    # the registers' data pins in both netlists
    data_pin = {}
    for register in changed:
        for label, netlist in (("routed", old), ("resynthesized", new)):
            if register not in netlist.masters:
                sys.exit("eco patch: register %s is not in the %s netlist" % (register, label))
        pins = library[new.masters[register]]["pins"]
        inputs = [pin for pin, (kind, _) in pins.items() if kind == "input" and pin in ("D",)]
        if inputs != ["D"]:
            sys.exit("eco patch: %s (%s) has no D input" % (register, new.masters[register]))
        data_pin[register] = "D"

    # support of the new cones
    support = set()
    cone = []
    seen = set()

    def walk(net):
        if net in seen:
            return
        seen.add(net)
        variable = variable_of(new, net)
        if variable is not None:
            support.add(variable)
            return
        instance, _ = new.driver[net]
        for pin, input_net in new.pins[instance].items():
            if library[new.masters[instance]]["pins"][pin][0] == "input":
                walk(input_net)
        cone.append(net)

    for register in changed:
        walk(new.pins[register][data_pin[register]])
    for variable in support:
        if variable[0] == "port":
            if variable[1] not in old.ports:
                sys.exit("eco patch: port %s is not in the routed netlist" % variable[1])
        elif variable[0] not in old.masters or variable[1] not in old.pins[variable[0]]:
            sys.exit("eco patch: %s/%s is not in the routed netlist" % variable)

    # patterns: random, then each base pattern followed by its single flips
    generator = random.Random(args.seed)
    order = sorted(support)
    count = len(order)
    bases = [0, (1 << count) - 1, generator.getrandbits(count), generator.getrandbits(count)]
    width = args.random + len(bases) * (count + 1)
    mask = (1 << width) - 1
    values = {}
    for index, variable in enumerate(order):
        value = generator.getrandbits(args.random)
        position = args.random
        for base in bases:
            block = (1 << (count + 1)) - 1 if (base >> index) & 1 else 0
            block ^= 1 << (index + 1)
            value |= block << position
            position += count + 1
        if variable[0] == "port" and variable[1] in held:
            value = mask if held[variable[1]] else 0
        values[variable] = value

    def simulate(netlist, nets, start):
        signature = dict(start)
        for net in nets:
            instance, pin = netlist.driver[net]
            function, inputs = function_of(netlist.masters[instance], pin)
            signature[net] = function({name: signature[netlist.pins[instance][name]] for name in inputs}, mask)
        return signature

    # the new cone
    start = {}
    for net in seen:
        variable = variable_of(new, net)
        if variable is not None:
            start[net] = values[variable]
    new_signature = simulate(new, cone, start)

    # nets of the routed netlist whose whole cone lies in the support
    old_start = {}
    for net, source in old.driver.items():
        variable = variable_of(old, net)
        if variable is not None and variable in values:
            old_start[net] = values[variable]
        elif variable is not None and variable[0] == "port" and variable[1] in held:
            old_start[net] = mask if held[variable[1]] else 0
    ready = set(old_start)
    pending = {}
    queue = list(ready)
    old_order = []
    while queue:
        net = queue.pop()
        for instance, pin in old.loads.get(net, []):
            if instance == "port" or cell_kind(old, instance) != "logic":
                continue
            master = old.masters[instance]
            inputs = [name for name, (kind, _) in library[master]["pins"].items() if kind == "input"]
            if instance not in pending:
                pending[instance] = len(inputs)
            pending[instance] -= 1
            if pending[instance] == 0:
                for output, output_net in old.pins[instance].items():
                    if library[master]["pins"][output][0] == "output" and output_net not in ready:
                        ready.add(output_net)
                        old_order.append(output_net)
                        queue.append(output_net)
    old_signature = simulate(old, old_order, old_start)

    def sweep(cells):
        loads = {net: list(items) for net, items in old.loads.items()}
        for register in changed:
            net = old.pins[register][data_pin[register]]
            loads[net] = [load for load in loads[net] if load != (register, data_pin[register])]
        for cell, master, connections in cells:
            for pin, net in connections.items():
                if library[master]["pins"][pin][0] == "input":
                    loads.setdefault(net, []).append((cell, pin))
        dead = []
        dead_nets = set()
        queue = [old.pins[register][data_pin[register]] for register in changed]
        while queue:
            net = queue.pop()
            if loads.get(net):
                continue
            dead_nets.add(net)
            instance, _ = old.driver[net]
            if instance == "port" or cell_kind(old, instance) != "logic" or instance in dead:
                continue
            outputs = [n for p, n in old.pins[instance].items() if library[old.masters[instance]]["pins"][p][0] == "output"]
            if any(loads.get(n) for n in outputs):
                continue
            dead.append(instance)
            for pin, input_net in old.pins[instance].items():
                if library[old.masters[instance]]["pins"][pin][0] == "input":
                    loads[input_net] = [load for load in loads[input_net] if load[0] != instance]
                    queue.append(input_net)
        return dead, dead_nets

    # among nets of equal function, the one driven nearest to the register that the cone feeds, and
    # with few loads.
    # Nets that the moved data pins would leave without loads come first, then the rest of the changed
    # registers' 1.0 cones, so that their logic is kept rather than left dead beside a copy elsewhere.
    old_cone = {}
    for register in changed:
        members = set()
        queue = [old.pins[register][data_pin[register]]]
        while queue:
            net = queue.pop()
            if net in members:
                continue
            members.add(net)
            instance, _ = old.driver.get(net, ("port", None))
            if instance != "port" and cell_kind(old, instance) == "logic":
                for pin, input_net in old.pins[instance].items():
                    if library[old.masters[instance]]["pins"][pin][0] == "input":
                        queue.append(input_net)
        old_cone[register] = members
    old_cones = set().union(*old_cone.values())
    _, orphaned = sweep([])

    def preference(net, target):
        register, location = target
        instance, _ = old.driver[net]
        if instance == "port":
            return (1, 10 ** 9, net)
        x, y = old.location[instance]
        distance = abs(x - location[0]) + abs(y - location[1])
        rank = 0 if net in orphaned else 1 if net in old_cones else 2
        return (rank, distance + 5000 * len(old.loads.get(net, [])), net)

    existing = {}
    for net, signature in old_signature.items():
        existing.setdefault(signature, []).append(net)

    # structural supports, as bit masks over the variables' order
    position = {variable: index for index, variable in enumerate(order)}

    def supports(netlist, nets, start_nets):
        result = {}
        for net in start_nets:
            variable = variable_of(netlist, net)
            result[net] = 1 << position[variable] if variable in position else 0
        for net in nets:
            instance, _ = netlist.driver[net]
            bits = 0
            for pin, input_net in netlist.pins[instance].items():
                if library[netlist.masters[instance]]["pins"][pin][0] == "input":
                    bits |= result[input_net]
            result[net] = bits
        return result

    new_support = supports(new, cone, start)
    old_support = supports(old, old_order, old_start)

    # A match found by the patterns alone can be wrong where a function is 1 on few inputs, such as
    # a wide AND of mixed polarities, so every candidate is proved: on every input combination up to
    # exact_inputs support variables, and by the solver above that.
    exact_inputs = 18

    def cone_of(netlist, net, starts):
        nets = []
        visited = set()

        def visit(item):
            if item in visited or item in starts:
                return
            visited.add(item)
            instance, _ = netlist.driver[item]
            for pin, input_net in netlist.pins[instance].items():
                if library[netlist.masters[instance]]["pins"][pin][0] == "input":
                    visit(input_net)
            nets.append(item)

        visit(net)
        return nets

    def truth_table(netlist, net, starts, variables):
        count = len(variables)
        size = 1 << count
        full = (1 << size) - 1
        columns = {}
        for index, variable in enumerate(variables):
            period = 1 << index
            block = ((1 << period) - 1) << period
            column = 0
            step = 2 * period
            for offset in range(0, size, step):
                column |= block << offset
            columns[variable] = column
        values_now = {}
        for item, start_value in starts.items():
            variable = variable_of(netlist, item)
            if variable in columns:
                values_now[item] = columns[variable]
            elif variable is not None and variable[0] == "port" and variable[1] in held:
                values_now[item] = full if held[variable[1]] else 0
            else:
                values_now[item] = 0
        for item in cone_of(netlist, net, starts):
            instance, pin = netlist.driver[item]
            function, inputs = function_of(netlist.masters[instance], pin)
            values_now[item] = function({name: values_now[netlist.pins[instance][name]] for name in inputs}, full)
        return values_now[net], full

    # wider candidates go to an SMT solver as a miter of the two cones; every support variable met
    # in either cone is declared, and held ports are constants
    def smt_same(first, first_net, second, second_net, inverted):
        declared = {}
        lines = []

        def operand(netlist, net, names):
            if net in names:
                return names[net]
            variable = variable_of(netlist, net)
            if variable is not None:
                if variable[0] == "port" and variable[1] in held:
                    return "true" if held[variable[1]] else "false"
                if variable not in declared:
                    declared[variable] = "v%d" % len(declared)
                    lines.append("(declare-const %s Bool)" % declared[variable])
                return declared[variable]
            instance, pin = netlist.driver[net]
            master = netlist.masters[instance]
            arguments = {}
            for name, input_net in netlist.pins[instance].items():
                if library[master]["pins"][name][0] == "input":
                    arguments[name] = operand(netlist, input_net, names)
            names[net] = "n%d" % (len(lines) + len(declared))
            lines.append("(define-fun %s () Bool %s)" % (names[net], smt_function(library[master]["pins"][pin][1], arguments)))
            return names[net]

        sys.setrecursionlimit(100000)
        left = operand(first, first_net, {})
        right = operand(second, second_net, {})
        if inverted:
            right = "(not %s)" % right
        lines.append("(assert (distinct %s %s))" % (left, right))
        lines.append("(check-sat)")
        answer = subprocess.run(["z3", "-in", "-T:120"], input="\n".join(lines) + "\n", capture_output=True, text=True)
        verdict = answer.stdout.strip()
        if verdict not in ("sat", "unsat"):
            raise RuntimeError("the solver gave no answer for %s against %s: %s %s" % (first_net, second_net, verdict, answer.stderr))
        return verdict == "unsat"

    checked = {}

    def same_function(new_net, old_net, inverted):
        key = (new_net, old_net, inverted)
        if key in checked:
            return checked[key]
        bits = new_support[new_net] | old_support[old_net]
        variables = [order[index] for index in range(count) if (bits >> index) & 1]
        if len(variables) > exact_inputs:
            result = smt_same(new, new_net, old, old_net, inverted)
        else:
            new_table, full = truth_table(new, new_net, start, variables)
            old_table, _ = truth_table(old, old_net, old_start, variables)
            result = new_table == (old_table ^ full if inverted else old_table)
        checked[key] = result
        return result

    def candidate(net, target, inverted, strict):
        signature = new_signature[net] ^ (mask if inverted else 0)
        for old_net in sorted(existing.get(signature, []), key=lambda item: preference(item, target)):
            if not strict or same_function(net, old_net, inverted):
                return old_net
        return None

    # the patch: gates above the first existing function
    def build(strict_nets):
        added_cells = []
        added_nets = []
        reused = {}
        implemented = {}

        def implement(net, target):
            if net in implemented:
                return implemented[net]
            strict = net in strict_nets
            match = candidate(net, target, False, strict)
            if match is not None:
                implemented[net] = match
                reused[net] = match
                return match
            source = candidate(net, target, True, strict)
            if source is not None:
                name = "%s_net_%d" % (args.prefix, len(added_nets))
                added_nets.append(name)
                cell = "%s_%d" % (args.prefix, len(added_cells))
                added_cells.append((cell, "INVx1_ASAP7_75t_R", {"A": source, "Y": name}))
                implemented[net] = name
                return name
            if variable_of(new, net) is not None:
                raise ValueError("net %s of the new netlist has no counterpart" % net)
            instance, output = new.driver[net]
            master = new.masters[instance]
            connections = {}
            for pin, input_net in new.pins[instance].items():
                if library[master]["pins"][pin][0] == "input":
                    connections[pin] = implement(input_net, target)
            name = "%s_net_%d" % (args.prefix, len(added_nets))
            added_nets.append(name)
            connections[output] = name
            cell = "%s_%d" % (args.prefix, len(added_cells))
            added_cells.append((cell, master, connections))
            implemented[net] = name
            return name

        targets = {}
        for register in changed:
            targets[register] = implement(new.pins[register][data_pin[register]], (register, old.location[register]))
        return added_cells, added_nets, reused, targets

    # the patched netlist: the routed one with the added cells
    class Patched:
        def __init__(self, added_cells):
            self.masters = collections.ChainMap({}, old.masters)
            self.pins = collections.ChainMap({}, old.pins)
            self.driver = collections.ChainMap({}, old.driver)
            for cell, master, connections in added_cells:
                self.masters[cell] = master
                self.pins[cell] = dict(connections)
                for pin, net in connections.items():
                    if library[master]["pins"][pin][0] == "output":
                        self.driver[net] = (cell, pin)

    # Matches are first taken on the patterns alone. Each register's new next state is then proved
    # against the patched cone, which also accepts a match that differs only where the register
    # cannot see it. The cones of registers that fail are built again with every match proved.
    def cone_nets(register):
        nets = set()
        queue = [new.pins[register][data_pin[register]]]
        while queue:
            net = queue.pop()
            if net in nets:
                continue
            nets.add(net)
            if variable_of(new, net) is None:
                instance, _ = new.driver[net]
                for pin, input_net in new.pins[instance].items():
                    if library[new.masters[instance]]["pins"][pin][0] == "input":
                        queue.append(input_net)
        return nets

    strict_nets = set()
    for attempt in range(2):
        added_cells, added_nets, reused, targets = build(strict_nets)
        patched = Patched(added_cells)
        failing = [register for register in changed
                   if not smt_same(new, new.pins[register][data_pin[register]], patched, targets[register], False)]
        print("eco patch: pass %d, %d cells added, %d registers differ%s" % (attempt + 1, len(added_cells), len(failing),
              (": " + " ".join(failing)) if failing else ""))
        if not failing:
            break
        for register in failing:
            strict_nets |= cone_nets(register)
    if failing:
        sys.exit("eco patch: the patched next state of %s still differs" % " ".join(failing))

    # gates of the routed netlist that feed nothing once the registers are moved
    removed, _ = sweep(added_cells)

    # tcl for the database
    with open(args.tcl, "w") as tcl:
        tcl.write("set block [ord::get_db_block]\nset db [ord::get_db]\n\n")
        tcl.write("# added nets\n")
        for name in added_nets:
            tcl.write("odb::dbNet_create $block %s\n" % name)
        tcl.write("\n# added cells\n")
        for cell, master, connections in added_cells:
            tcl.write("set inst [odb::dbInst_create $block [$db findMaster %s] %s]\n" % (master, cell))
            for pin, net in sorted(connections.items()):
                tcl.write("[$inst findITerm %s] connect [$block findNet {%s}]\n" % (pin, net))
        tcl.write("\n# registers moved to the new cones\n")
        for register in changed:
            tcl.write("set iterm [[$block findInst {%s}] findITerm %s]\n" % (register, data_pin[register]))
            tcl.write("$iterm disconnect\n$iterm connect [$block findNet {%s}]\n" % targets[register])
        tcl.write("\n# cells left without loads\n")
        for instance in removed:
            tcl.write("odb::dbInst_destroy [$block findInst {%s}]\n" % instance)

    with open(args.report, "w") as report:
        report.write("changed registers %d\n" % len(changed))
        report.write("support %d variables, %d patterns\n" % (len(order), width))
        report.write("new cone %d gates, %d reused nets\n" % (len(cone), len(reused)))
        report.write("cells added %d\n" % len(added_cells))
        report.write("cells removed %d\n" % len(removed))
        for register in changed:
            report.write("register %s D %s -> %s\n" % (register, old.pins[register][data_pin[register]], targets[register]))
        for cell, master, connections in added_cells:
            report.write("added %s %s %s\n" % (cell, master, " ".join("%s=%s" % item for item in sorted(connections.items()))))
        for net, target in sorted(reused.items()):
            report.write("reused %s as %s\n" % (net, target))
        for instance in removed:
            report.write("removed %s %s\n" % (instance, old.masters[instance]))
    print("eco patch: %d registers, %d cells added, %d removed" % (len(changed), len(added_cells), len(removed)))


if __name__ == "__main__":
    main()
