#!/usr/bin/env python3
"""Make a bad timing model from a built one: python3 make_bad.py GOOD.lib BAD.lib

Four edits, each of which the model check must see (expected_failures.txt):
  ahb_hsel       setup constraints 30 ps smaller: the model lets data come 30 ps later than the netlist
  tp2_rsp_ready  hold arc removed: the model has no hold check for a port that the netlist times
  nd_out[100]    clock-to-output delay 30 ps shorter, in the late and the early tables
  flt_valid      clock-to-output arcs removed: the model has no delay for a port that the netlist times
"""
import re
import sys
from pathlib import Path

SHIFT_PS = 30.0


def pin_span(text, name):
    start = text.index(f'\n    pin("{name}") {{\n') + 1
    end = text.index('\n    }\n', start) + len('\n    }\n')
    return start, end


def timing_groups(body):
    return list(re.finditer(r'      timing\(\) \{\n.*?\n      \}\n', body, re.S))


def shifted(group, tables, delta):
    def table(found):
        values = re.sub(r'-?\d+(?:\.\d+)?(?:e-?\d+)?',
                        lambda number: f'{float(number.group(0)) + delta:g}', found.group(2))
        return found.group(1) + values
    pattern = rf'((?:{"|".join(tables)})\(\w+\) \{{\s*values\()([^;]*)'
    edited, count = re.subn(pattern, table, group)
    if not count:
        sys.exit(f'make_bad: no {tables} tables to edit')
    return edited


def edit_pin(text, name, edit):
    start, end = pin_span(text, name)
    body = text[start:end]
    edited = edit(body)
    if edited == body:
        sys.exit(f'make_bad: nothing edited on {name}')
    return text[:start] + edited + text[end:]


def setup_earlier(body):
    for group in reversed(timing_groups(body)):
        if 'timing_type : setup_rising;' in group.group(0):
            body = body[:group.start()] + shifted(group.group(0), ['rise_constraint', 'fall_constraint'], -SHIFT_PS) \
                + body[group.end():]
    return body


def no_hold(body):
    for group in reversed(timing_groups(body)):
        if 'timing_type : hold_rising;' in group.group(0):
            body = body[:group.start()] + body[group.end():]
    return body


def output_earlier(body):
    for group in reversed(timing_groups(body)):
        if 'timing_type : rising_edge;' in group.group(0):
            body = body[:group.start()] + shifted(group.group(0), ['cell_rise', 'cell_fall'], -SHIFT_PS) \
                + body[group.end():]
    return body


def no_output_arcs(body):
    for group in reversed(timing_groups(body)):
        if 'timing_type : rising_edge;' in group.group(0):
            body = body[:group.start()] + body[group.end():]
    return body


def main():
    good, bad = sys.argv[1:3]
    text = Path(good).read_text()
    text = edit_pin(text, 'ahb_hsel', setup_earlier)
    text = edit_pin(text, 'tp2_rsp_ready', no_hold)
    text = edit_pin(text, 'nd_out[100]', output_earlier)
    text = edit_pin(text, 'flt_valid', no_output_arcs)
    Path(bad).write_text(text)


if __name__ == '__main__':
    main()
