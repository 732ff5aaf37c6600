"""RTL files of one module's hierarchy, found by following its instances (one module per file)."""

import pathlib
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: rtl_files.py RTL_FOLDER TOP_MODULE")
folder, top = pathlib.Path(sys.argv[1]), sys.argv[2]
files = {path.stem: path for path in folder.glob("*.v")}
if top not in files:
    sys.exit(f"no {top}.v in {folder}")

instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:#|[A-Za-z_]\w*\s*\()", re.MULTILINE)
found = set()
pending = [top]
while pending:
    module = pending.pop()
    if module in found:
        continue
    found.add(module)
    for name in instance.findall(files[module].read_text()):
        if name in files and name not in found:
            pending.append(name)

print(" ".join(str(files[module].resolve()) for module in sorted(found)))
