#!/usr/bin/env python3
"""Make a bad timing model from a built one: python3 make_bad.py GOOD.lib BAD.lib

Four edits, each of which the model check must see (expected_failures.txt):
  ahb_hsel       setup constraints 30 ps smaller: the model lets data come 30 ps later than the netlist
  tp2_rsp_ready  hold arc removed: the model has no hold check for a port that the netlist times
  nd_out[100]    clock-to-output delay 30 ps shorter, in the late and the early tables
  flt_valid      clock-to-output arcs removed: the model has no delay for a port that the netlist times
"""
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[3] / 'scripts'))
from liberty_text import pin_span, shift_tables, timing_groups  # noqa: E402

SHIFT_PS = 30.0


def shifted(group, tables, delta):
    try:
        return shift_tables(group, tables, lambda value: f'{value + delta:g}')
    except ValueError as error:
        sys.exit(f'make_bad: {error}')


def edit_pin(text, name, edit):
    start, end = pin_span(text, name)
    body = text[start:end]
    edited = edit(body)
    if edited == body:
        sys.exit(f'make_bad: nothing edited on {name}')
    return text[:start] + edited + text[end:]


def edit_groups(timing_type, replace):
    """An edit of every timing group of one type on a pin, with replace giving its new text."""
    def edit(body):
        for group in reversed(timing_groups(body)):
            if f'timing_type : {timing_type};' in group.group(0):
                body = body[:group.start()] + replace(group.group(0)) + body[group.end():]
        return body
    return edit


setup_earlier = edit_groups('setup_rising', lambda group: shifted(group, ['rise_constraint', 'fall_constraint'], -SHIFT_PS))
no_hold = edit_groups('hold_rising', lambda group: '')
output_earlier = edit_groups('rising_edge', lambda group: shifted(group, ['cell_rise', 'cell_fall'], -SHIFT_PS))
no_output_arcs = edit_groups('rising_edge', lambda group: '')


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
