#!/usr/bin/env python3
import json
import sys
from pathlib import Path

tree = Path(sys.argv[1])
design = json.loads((tree / "design.json").read_text())


def moved(path):
    return str(tree / path)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

# The bench runs from the project's root, so every run is told where the
# copy's test cases are.
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [f"{plusargs} +cases={tree / 'tests/cases'}" for plusargs in bench["plusargs"]]

json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
