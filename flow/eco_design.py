#!/usr/bin/env python3
# the design description of a patched copy, its sources named from the project's root
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
parser.add_argument("design")
arguments = parser.parse_args()

design = json.load(open(arguments.design))
prefix = arguments.copy.rstrip("/") + "/"
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
print(json.dumps(design, indent=2))
