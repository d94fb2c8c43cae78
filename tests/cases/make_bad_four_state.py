#!/usr/bin/env python3
"""The output stage with refl_out_valid left out of the reset, so that it is unknown until a line ends it."""

import sys
from pathlib import Path


def main():
    root = Path(__file__).resolve().parents[2]
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).parent
    text = (root / "rtl" / "output_stage.sv").read_text()
    line = "            refl_out_valid <= 1'b0;\n"
    if text.count(line) != 1:
        sys.exit("rtl/output_stage.sv no longer holds one reset of refl_out_valid")
    (folder / "bad_output_stage.sv").write_text(text.replace(line, ""))


if __name__ == "__main__":
    main()
