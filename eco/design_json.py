#!/usr/bin/env python3
# ============================================================================
# design_json.py
# Design description of the patched copy
# ============================================================================

"""Print design.json with its sources moved under the patched copy's folder.

The bench's data folders stay where they are: the bench opens them by a
path relative to where it runs, and the ECO leaves them alone.
"""

import json
import sys


def main():
    source, folder = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as file:
        design = json.load(file)

    def moved(path):
        return f"{folder}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    design["flow"]["config"] = moved(design["flow"]["config"])
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
