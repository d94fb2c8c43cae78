#!/usr/bin/env python3

import argparse
import re
import sys

LIMIT = 28.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def cells_of(path):
    text = open(path).read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise ValueError(f"{path} has no COMPONENTS section")
        cells = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
        if len(cells) != int(section.group(1)):
            raise ValueError(f"{path}: {len(cells)} components read, the section holds {section.group(1)}")
        return cells
    cells = [(name, master) for master, name in
             re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M)
             if master not in ("module", "input", "output", "wire", "inout", "assign")]
    if not cells:
        raise ValueError(f"{path} holds no cell instances")
    return cells


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells among the standard cells")
    parser.add_argument("files", nargs="+", help="netlists (.v) or layouts (.def)")
    parser.add_argument("--macros", nargs="*", default=["fakeram_256x128"])
    options = parser.parse_args()
    print(f"SLVT share of the standard cells (fill, tap and decap cells left out), limit {LIMIT:.0f}%")
    print(f"{'file':<34} {'cells':>7} {'SLVT':>6} {'share':>7} {'clock tree':>10} {'its SLVT':>8} "
          f"{'physical':>8} {'its SLVT':>8}  result")
    failed = False
    for path in options.files:
        try:
            cells = cells_of(path)
        except (OSError, ValueError) as error:
            print(f"{path:<34} cannot be read: {error}")
            failed = True
            continue
        counts = {"logic": [0, 0], "clock": [0, 0], "physical": [0, 0]}
        unknown = set()
        for name, master in cells:
            match = re.fullmatch(r"\w+_ASAP7_75t_(L|SL|R|SRAM)", master)
            if not match:
                if master not in options.macros:
                    unknown.add(master)
                continue
            slvt = match.group(1) == "SL"
            if master.startswith(PHYSICAL):
                kind = "physical"
            else:
                counts["logic"][0] += 1
                counts["logic"][1] += slvt
                kind = "clock" if name.lstrip("\\").startswith(("clkbuf", "clkload")) else None
            if kind:
                counts[kind][0] += 1
                counts[kind][1] += slvt
        if unknown:
            print(f"{path:<34} holds cells of no known library: {' '.join(sorted(unknown))}")
            failed = True
            continue
        total, slvt = counts["logic"]
        share = 100.0 * slvt / total if total else 100.0
        result = "pass" if total and share <= LIMIT else "fail"
        failed = failed or result == "fail"
        print(f"{path:<34} {total:>7} {slvt:>6} {share:>6.1f}% {counts['clock'][0]:>10} {counts['clock'][1]:>8} "
              f"{counts['physical'][0]:>8} {counts['physical'][1]:>8}  {result}")
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
