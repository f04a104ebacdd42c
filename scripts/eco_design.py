#!/usr/bin/env python3
"""Write the design file of the ECO, whose sources are the patched copy in the ECO's folder."""

import argparse
import json

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source", help="design file of the patched copy")
parser.add_argument("copy", help="folder of the patched copy, from the project's root")
parser.add_argument("out")
parser.add_argument("--release-rtl", action="store_true",
                    help="keep the RTL of the project's own sources, to run the patched bench on release 1.1")
args = parser.parse_args()

design = json.load(open(args.source))
prefix = args.copy.rstrip("/") + "/"

if not args.release_rtl:
    design["files"] = [prefix + path for path in design["files"]]
    design["inc"] = [prefix + path for path in design["inc"]]
bench = design["bench"]
bench["files"] = [prefix + path for path in bench["files"]]
bench["inc"] = [prefix + path for path in bench["inc"]]
bench["data"] = [prefix + path for path in bench["data"]]

# The bench finds its case files in the copy, where the patched model has written them.
bench["plusargs"] = [f"{arguments} +case_dir={prefix}tests/cases" for arguments in bench["plusargs"]]
design["spec"] = "doc/interface.rst"
design["model"] = prefix + design["model"]

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
