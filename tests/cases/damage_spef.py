#!/usr/bin/env python3
"""A copy of a SPEF file with the resistance and capacitance of some nets multiplied."""

import argparse
import fnmatch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--nets", default="*", help="glob of the net names to damage")
    parser.add_argument("--factor", type=float, default=10.0)
    options = parser.parse_args()
    names = {}
    section = None
    selected = False
    damaged = 0
    with open(options.spef) as source, open(options.output, "w") as output:
        for line in source:
            fields = line.split()
            if fields[:1] == ["*NAME_MAP"]:
                section = "names"
            elif fields[:1] == ["*D_NET"]:
                section = None
                name = names.get(fields[1], fields[1])
                selected = fnmatch.fnmatchcase(name, options.nets)
                if selected:
                    damaged += 1
                    line = f"*D_NET {fields[1]} {float(fields[2]) * options.factor:g}\n"
            elif fields[:1] in (["*CAP"], ["*RES"]):
                section = fields[0]
            elif fields[:1] in (["*CONN"], ["*END"]):
                section = None
            elif section == "names" and len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = fields[1]
            elif section in ("*CAP", "*RES") and selected and len(fields) >= 3:
                line = " ".join(fields[:-1] + [f"{float(fields[-1]) * options.factor:g}"]) + "\n"
            output.write(line)
    print(f"{options.output}: {damaged} nets matching '{options.nets}' with R and C times {options.factor:g}")


if __name__ == "__main__":
    main()
