#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r"^(func|shift) (SS|TT|FF) setup (-?[\d.]+) ps, (\d+) failing; hold (-?[\d.]+) ps, (\d+) below \+(\d+) ps$")


def main():
    parser = argparse.ArgumentParser(description="setup and hold of both modes at three corners against the ECO's bars")
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--hold-margin", type=float, default=5.0)
    options = parser.parse_args()
    rows = {}
    failed = False
    for path in options.reports:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            print(f"cannot read {path}: {error}")
            return 1
        for line in lines:
            if line.startswith(("func ", "shift ")):
                match = LINE.match(line)
                if not match:
                    print(f"unparsed line in {path}: {line}")
                    return 1
                mode, corner, setup, failing, hold, short, _ = match.groups()
                rows[(mode, corner)] = (float(setup), int(failing), float(hold), int(short))
    print(f"{'mode':<6} {'corner':<6} {'setup':>9} {'hold':>9}  result")
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            if (mode, corner) not in rows:
                print(f"{mode:<6} {corner:<6} missing")
                failed = True
                continue
            setup, failing, hold, short = rows[(mode, corner)]
            miss = setup < 0 or failing > 0 or hold < options.hold_margin or short > 0
            failed = failed or miss
            print(f"{mode:<6} {corner:<6} {setup:>9.1f} {hold:>9.1f}  {'miss' if miss else 'pass'}")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
