# Writes the ECO's design.json: the project's, with the patched copies of the RTL, bench and model.
import json
import sys

source, output, folder = sys.argv[1:4]
design = json.load(open(source))


def patched(path):
    return "%s/%s" % (folder, path) if path.split("/")[0] in ("rtl", "tb", "model") else path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])
json.dump(design, open(output, "w"), indent=2)
