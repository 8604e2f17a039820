"""usage: eco_source.py FOLDER

FOLDER holds a patched copy of rtl/, tb/ and designs/. Its design files
name the copy's sources by their path from the checkout's root, so that the
sign-off command and make read the patched ones; the bench data stays.
"""

import json
import os
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = os.path.normpath(sys.argv[1])
    path = os.path.join(folder, "designs", "ifp_top.json")
    with open(path) as source:
        design = json.load(source)

    def moved(name):
        if name.startswith(("rtl/", "tb/")):
            copy = os.path.join(folder, name)
            if not os.path.isfile(copy):
                sys.exit(f"eco_source: {copy} is missing")
            return copy
        return name

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    with open(path, "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")
    print(f"eco_source: {path} names {len(design['files'])} design and {len(design['bench']['files'])} bench files")


if __name__ == "__main__":
    main()
