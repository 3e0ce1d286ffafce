# Design description of the trial's patched sources

import json
import os
import sys

# Point the RTL, model and bench files at the patched copy
# RTL files of the copy that the description leaves out are added ahead of the top file.
if len(sys.argv) != 4:
    raise SystemExit("usage: design.py design.json SOURCE_FOLDER OUTPUT")
design_path, source, output = sys.argv[1:]
source = os.path.abspath(source)
design = json.load(open(design_path))
copied = ("rtl/", "model/", "tb/")


def moved(path):
    return os.path.join(source, path) if path.startswith(copied) else path


design["files"] = [moved(path) for path in design["files"]]
listed = set(design["files"])
added = [os.path.join(source, "rtl", name) for name in sorted(os.listdir(os.path.join(source, "rtl")))
         if name.endswith(".v") and os.path.join(source, "rtl", name) not in listed]
design["files"][-1:-1] = added
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
for path in design["files"] + design["bench"]["files"] + [design["model"]]:
    if not os.path.isfile(path):
        raise SystemExit(f"design.py: {path} does not exist")
with open(output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print(f"design.py: {output} names {len(design['files'])} RTL files in {source}"
      + (f", {len(added)} of them not in {design_path}: " + ", ".join(os.path.basename(path) for path in added)
         if added else ""))
