#!/usr/bin/env python3
"""Writes a copy of a routed DEF with one buffer added over the first filler cell and on no net, for
the frozen check's expected failure."""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    count = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
    filler = re.search(r"^ *- (FILLER\S*) FILLER_ASAP7_75t_L .*?(?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+) ;$", text, re.M)
    if not count or not filler:
        raise SystemExit(f"{source}: no COMPONENTS section or no filler cell to stand on")
    buffer = f"    - eco2_fault_buffer BUFx2_ASAP7_75t_L + PLACED ( {filler.group(2)} {filler.group(3)} ) {filler.group(4)} ;\n"
    text = text[:count.start()] + f"COMPONENTS {int(count.group(1)) + 1} ;\n" + buffer + text[count.end() + 1:]
    open(target, "w").write(text)
    print(f"added eco2_fault_buffer over {filler.group(1)}")


if __name__ == "__main__":
    main()
