import json
import sys

# the patched copy's design.json: the same design, with its sources in the copy
source, copy = sys.argv[1], sys.argv[2]
design = json.load(open(source))
design["files"] = [f"{copy}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{copy}/{path}" for path in design["bench"]["files"]]
design["bench"]["data"] = [f"{copy}/{path}" for path in design["bench"]["data"]]
design["model"] = f"{copy}/{design['model']}"
print(json.dumps(design, indent=2))
