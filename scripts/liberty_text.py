"""Edits of a block model in the layout that the router writes it: pins at four spaces, timing groups at six."""
import re


def pin_span(text, name):
    """Start and end of a pin group in the model's text."""
    try:
        start = text.index(f'\n    pin("{name}") {{\n') + 1
    except ValueError:
        raise ValueError(f'{name}: no such pin in the model') from None
    end = text.index('\n    }\n', start) + len('\n    }\n')
    return start, end


def timing_groups(body):
    return list(re.finditer(r'      timing\(\) \{\n.*?\n      \}\n', body, re.S))


def shift_tables(group, tables, shift):
    """A timing group's text with shift applied to every number of the named tables."""
    def table(found):
        values = re.sub(r'-?\d+(?:\.\d+)?(?:e-?\d+)?', lambda number: shift(float(number.group(0))), found.group(2))
        return found.group(1) + values
    pattern = rf'((?:{"|".join(tables)})\(\w+\) \{{\s*values\()([^;]*)'
    edited, count = re.subn(pattern, table, group)
    if not count:
        raise ValueError(f'no {" or ".join(tables)} table to edit')
    return edited
