#!/usr/bin/env python3

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="a copy of the hand-off views with a pixel input on the wrong "
                                                 "edge, M9 obstructed and port budgets that count from the clock edge")
    parser.add_argument("views")
    parser.add_argument("output")
    parser.add_argument("--pin", default="trans_in_valid")
    parser.add_argument("--mode", default="func")
    options = parser.parse_args()
    os.makedirs(options.output, exist_ok=True)
    abstract = "cuckoo_reg.lef"
    constraints = f"cuckoo_reg.{options.mode}.sdc"

    for name in sorted(os.listdir(options.views)):
        link = os.path.join(options.output, name)
        if os.path.lexists(link):
            os.remove(link)
        if name not in (abstract, constraints):
            os.symlink(os.path.abspath(os.path.join(options.views, name)), link)

    # the pin's shape moved from the west edge to the east edge
    text = open(os.path.join(options.views, abstract)).read()
    width = float(re.search(r"^\s*SIZE ([\d.]+) BY", text, re.M).group(1))
    pin = re.search(rf"^  PIN {re.escape(options.pin)}\n.*?^  END {re.escape(options.pin)}\n", text, re.M | re.S)
    rectangle = re.search(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", pin.group(0))
    x0, y0, x1, y1 = (float(value) for value in rectangle.groups())
    if x0 != 0:
        sys.exit(f"{options.pin} is not on the west edge of {abstract}")
    moved = f"RECT  {width - x1:g} {y0:g} {width:g} {y1:g} ;"
    text = text[:pin.start()] + pin.group(0).replace(rectangle.group(0), moved) + text[pin.end():]

    # M9 obstructed over the whole block, as a writer that bloats every layer in use leaves it
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    text, count = re.subn(r"(\n  OBS\n)", rf"\1    LAYER M9 ;\n     RECT  0 0 {size.group(1)} {size.group(2)} ;\n", text)
    if count != 1:
        sys.exit(f"{abstract} has no obstruction section")
    with open(os.path.join(options.output, abstract), "w") as output:
        output.write(text)

    # budgets against the clock edge at the port, as with no reference register
    text = open(os.path.join(options.views, constraints)).read()
    text, count = re.subn(r" -reference_pin \[get_pins \{\S+\}\]", "", text)
    if not count:
        sys.exit(f"{constraints} has no reference pins")
    with open(os.path.join(options.output, constraints), "w") as output:
        output.write(text)
    print(f"damaged views in {options.output}: {options.pin} on the east edge, M9 obstructed, {count} budgets without reference pin")


if __name__ == "__main__":
    main()
