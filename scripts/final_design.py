#!/usr/bin/env python3
"""Design description of the final revision, with paths into the patched copy."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True)
parser.add_argument("--prefix", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.source) as handle:
    design = json.load(handle)

# point sources, benches, cases and the model into the copy
def moved(path):
    return f"{args.prefix}/{path}"

design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
design["model"] = moved(design["model"])

# point every bench run at the patched cases in the copy
cases = moved("tests/cases")
bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"final-src: wrote {args.out} with {len(design['files'])} sources")
