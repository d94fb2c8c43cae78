#!/usr/bin/env python3
"""Writes the design file of the patched copy: its sources, bench and model are the copy's, named from
the project's root, where sign-off runs; the bench's data stay the committed test cases."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the patched copy's own design file")
    parser.add_argument("copy", help="folder of the patched copy, from the project's root")
    parser.add_argument("--rtl", action="store_true", help="print the copy's RTL files in name order")
    parser.add_argument("--rtl-in", help="print the RTL files' names in this folder, in name order")
    options = parser.parse_args()
    design = json.load(open(options.design))

    def moved(path):
        return os.path.join(options.copy, path)

    design["files"] = [moved(path) for path in design["files"]]
    if options.rtl or options.rtl_in:
        names = sorted(design["files"], key=os.path.basename)
        if options.rtl_in:
            names = [os.path.join(options.rtl_in, os.path.basename(name)) for name in names]
        print(" ".join(names))
        return
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    for path in design["files"] + design["bench"]["files"] + [design["model"]]:
        if not os.path.isfile(path):
            raise SystemExit(f"{path} is missing from the copy")
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
