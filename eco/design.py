"""Writes the patched design description with its paths counted from the project's root."""
import json
import os
import sys

source, folder, target = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    return os.path.join(folder, path)


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
design["spec"] = "doc/interface.rst"
json.dump(design, open(target, "w"), indent=1)
print(f"{target}: {len(design['files'])} RTL files, {len(design['bench']['plusargs'])} bench runs")
