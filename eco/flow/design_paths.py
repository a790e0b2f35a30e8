#!/usr/bin/env python3
"""Design description of the patched copy, with its paths from the project's root.

Reads SRC/design.json, as the patch left it, and prints it with every RTL,
testbench and model path under SRC. The specification and the flow stay the
project's own.
"""
import json
import os
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: design_paths.py SRC")
    source = sys.argv[1]
    design = json.load(open(os.path.join(source, "design.json")))

    def moved(path):
        full = os.path.join(source, path)
        if not os.path.exists(full):
            sys.exit(f"FAIL {full} is missing from the patched copy")
        return full

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
