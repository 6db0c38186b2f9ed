#!/usr/bin/env python3
"""Writes the design description of the changed sources: every path under the copy's folder, and each bench run
told where the copy keeps its cases."""
import json
import sys

source, folder, out = sys.argv[1:4]
design = json.load(open(source))
folder = folder.rstrip("/")


def moved(path):
    return f"{folder}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [f"{run} +cases={folder}/tests/cases/" for run in bench["plusargs"]]
design["flow"]["sdc"] = list(design["flow"]["sdc"])
json.dump(design, open(out, "w"), indent=2)
open(out, "a").write("\n")
