#!/usr/bin/env python3
"""Add the supply pins to a Liberty view timed from netlists without them."""

import re
import sys

path = sys.argv[1]
with open(path) as stream:
    text = stream.read()

if "pg_pin" in text or "voltage_map" in text:
    sys.exit(f"{path}: the view already has supply pins")
voltage = re.search(r"^(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;\n", text, re.M)
if not voltage:
    sys.exit(f"{path}: no nom_voltage")
cells = list(re.finditer(r"^(\s*)timing_model_type\s*:\s*extracted\s*;\n", text, re.M))
if len(cells) != 1:
    sys.exit(f"{path}: {len(cells)} extracted cells, not one")

indent = cells[0].group(1)
pins = "".join(
    f'{indent}pg_pin("{name}") {{\n{indent}  pg_type : {kind};\n{indent}  voltage_name : "{name}";\n{indent}}}\n'
    for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")))
end = cells[0].end()
text = text[:end] + pins + text[end:]

library_indent = voltage.group(1)
maps = (f'\n{library_indent}voltage_map("VDD", {voltage.group(2)});\n'
        f'{library_indent}voltage_map("VSS", 0.00);\n')
end = voltage.end()
text = text[:end] + maps + text[end:]

with open(path, "w") as stream:
    stream.write(text)
