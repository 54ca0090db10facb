import sys

import pya

layout = pya.Layout()
layout.read(gds)

tops = [cell.name for cell in layout.top_cells()]
errors = []
if tops != [design]:
    errors.append(f"top cells {tops}, not {design}")

copies = 0
merged = layout.cell(block)
if merged is None:
    errors.append(f"no cell {block}")
elif merged.is_empty():
    errors.append(f"{block} is empty")
elif layout.cell(design) is not None:
    for instance in layout.cell(design).each_inst():
        if instance.cell.name == block:
            copies += instance.size()
if copies != int(count):
    errors.append(f"{copies} instances of {block}, not {count}")

for error in errors:
    print(f"error: {error}")
print(f"{design}: {copies} copies of {block}, {len(errors)} errors")
sys.exit(1 if errors else 0)
