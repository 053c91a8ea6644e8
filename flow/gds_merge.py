import datetime
import re
import struct
import sys

import pya

# Variables come from klayout -rd: tech (the kit's .lyt), lefs and cells (space-separated paths),
# layout (the final DEF), top, allow_empty (a regular expression), date and out.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The .lyt names its LEF files relative to the folder of the DEF, so the full paths are given here.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

design = pya.Layout()
design.read(layout, options)
top_cell = design.cell(top)
if top_cell is None:
    sys.exit(f"{layout} has no cell {top}")

# The DEF reader draws each cell as its LEF abstract. Those are emptied so that the cells' own layouts,
# read next, take their place; vias stay as drawn.
for cell in design.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    design.read(path)

# only what the top uses
merged = pya.Layout()
merged.dbu = design.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)

empty = [cell.name for cell in merged.each_cell()
         if cell.is_empty() and cell.cell_index() != merged_top.cell_index()]
missing = [name for name in empty if not re.fullmatch(allow_empty, name)]
if missing:
    sys.exit(f"no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
if empty:
    print(f"left empty as abstracts without layout: {', '.join(sorted(empty))}")

# The library and every cell carry the given date instead of the time of writing, so that a rebuild
# gives the same bytes.
stamp = datetime.datetime.fromisoformat(date)
stamp_fields = [stamp.year, stamp.month, stamp.day, stamp.hour, stamp.minute, stamp.second] * 2
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
merged.write(out, save_options)

with open(out, "rb") as stream:
    data = bytearray(stream.read())
dated = 0
position = 0
while position < len(data):
    length, kind = struct.unpack_from(">HH", data, position)
    if length < 4:
        sys.exit(f"{out}: record of {length} bytes at offset {position}")
    if kind in (0x0102, 0x0502):
        if length != 28:
            sys.exit(f"{out}: date record of {length} bytes at offset {position}")
        struct.pack_into(">12H", data, position + 4, *stamp_fields)
        dated += 1
    position += length
with open(out, "wb") as stream:
    stream.write(data)

print(f"wrote {out} with {sum(1 for _ in merged.each_cell())} cells, {dated} records dated {stamp.isoformat()}")
