#!/usr/bin/env python3
# Design file of an ECO's patched source copy
import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design.py DESIGN_JSON SOURCE_FOLDER")
    design = json.loads(Path(sys.argv[1]).read_text())
    source = Path(sys.argv[2])

    # move each RTL and bench file of the copy to the copy's path
    def moved(name):
        copy = source / name
        if not copy.is_file():
            sys.exit(f"eco_design: {copy} is missing from the patched copy")
        return str(copy)

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
