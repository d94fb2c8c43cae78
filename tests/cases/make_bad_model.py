#!/usr/bin/env python3
"""The reference model with a fit queue three records deep, which drops one record fewer."""

import sys
from pathlib import Path


def main():
    root = Path(__file__).resolve().parents[2]
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).parent
    text = (root / "model" / "cuckoo_reg_model.py").read_text()
    line = "QUEUE_DEPTH = 2\n"
    if text.count(line) != 1:
        sys.exit("model/cuckoo_reg_model.py no longer holds one QUEUE_DEPTH of 2")
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "bad_cuckoo_reg_model.py").write_text(text.replace(line, "QUEUE_DEPTH = 3\n"))


if __name__ == "__main__":
    main()
