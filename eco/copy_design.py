import json
import os
import sys

# A patched copy is judged from the project's root, where the lock and the flow's results are. Beside the copy's
# own design.json, whose paths are those within the copy, design_root.json names the copy's sources, bench, cases
# and model by their paths from the root, and tells every bench run where its cases are. The specification, flow
# settings and constraints stay the root's own.
if len(sys.argv) != 3:
    sys.exit("usage: copy_design.py COPY_FOLDER PATH_FROM_ROOT")
folder, prefix = sys.argv[1:]
with open(os.path.join(folder, "design.json")) as handle:
    design = json.load(handle)
path = os.path.join(folder, "design_root.json")

try:
    design["files"] = [f"{prefix}/{name}" for name in design["files"]]
    design["inc"] = [f"{prefix}/{name}" for name in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [f"{prefix}/{name}" for name in bench[key]]
    bench["plusargs"] = [f"{arguments} +cases={prefix}/tests/cases" for arguments in bench["plusargs"]]
    design["model"] = f"{prefix}/{design['model']}"
except (KeyError, TypeError) as error:
    sys.exit(f"copy_design: {path} lacks {error}")

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

# The copy's sign-off configuration reads this design file.
config = os.path.join(folder, "signoff", "tre.toml")
with open(config) as handle:
    lines = handle.read().split("\n")
if lines.count('design = "design.json"') != 1:
    sys.exit(f"copy_design: {config} has no single line design = \"design.json\"")
lines[lines.index('design = "design.json"')] = f'design = "{prefix}/design_root.json"'
with open(config, "w") as handle:
    handle.write("\n".join(lines))
