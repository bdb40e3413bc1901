import hashlib
import json
import os
import subprocess
import sys

# A fresh checkout dates every file now, which makes every flow stage look out of date. Each tracked file whose
# content was seen before gets back the date it had then, so make redoes only the stages whose inputs changed.
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
record_path = os.path.join(root, "build", "dates.json")
if not os.path.isdir(os.path.join(root, "build")):
    sys.exit(0)

try:
    listing = subprocess.run(["git", "ls-files", "-z"], cwd=root, capture_output=True, check=True).stdout
except (OSError, subprocess.CalledProcessError) as error:
    print(f"keep_dates: git ls-files failed: {error}", file=sys.stderr)
    sys.exit(1)

try:
    with open(record_path) as handle:
        record = json.load(handle)
except FileNotFoundError:
    record = {}

for name in filter(None, listing.decode().split("\0")):
    path = os.path.join(root, name)
    if not os.path.isfile(path) or os.path.islink(path):
        continue
    with open(path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    seen = record.get(name)
    if seen and seen["sha256"] == digest:
        if os.stat(path).st_mtime != seen["mtime"]:
            os.utime(path, (seen["mtime"], seen["mtime"]))
    else:
        record[name] = {"sha256": digest, "mtime": os.stat(path).st_mtime}

with open(record_path + ".new", "w") as handle:
    json.dump(record, handle, indent=0, sort_keys=True)
os.replace(record_path + ".new", record_path)
