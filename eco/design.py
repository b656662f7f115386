"""Writes the design description of the patched copy: the same design, with
every RTL and bench file taken from the copy."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--source", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.design) as stream:
    design = json.load(stream)


def patched(path):
    if path.startswith("rtl/") or path.startswith("tb/") or path == "tb":
        return f"{arguments.source}/{path}"
    return path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [patched(path) for path in design["bench"]["inc"]]
design["model"] = patched(design["model"])

with open(arguments.out, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
