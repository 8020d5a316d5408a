#!/usr/bin/env python3
"""The patched copy's design description, its sources named from the project's root."""
import json
import sys

source, output = sys.argv[1], sys.argv[2]
folder = source.rsplit("/", 1)[0]
with open(source) as channel:
    design = json.load(channel)
design["files"] = [f"{folder}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{folder}/{design['model']}"
with open(output, "w") as channel:
    json.dump(design, channel, indent=2)
    channel.write("\n")
