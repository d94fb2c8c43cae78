#!/usr/bin/env python3
"""A layout whose SLVT share passes at 27% without its five SLVT clock buffers and fails with them."""

import sys
from pathlib import Path


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).parent
    components = []
    for index in range(100):
        master = "NAND2x1_ASAP7_75t_SL" if index < 27 else "NAND2x1_ASAP7_75t_L"
        components.append((f"_{index:03d}_", master))
    for index in range(5):
        components.append((f"clkbuf_leaf_{index}_clk", "BUFx4_ASAP7_75t_SL"))
    for index in range(40):
        components.append((f"FILLER_0_{index}", "FILLER_ASAP7_75t_SL"))
    components.append(("TAP_0", "TAPCELL_ASAP7_75t_L"))
    components.append(("u_macro", "fakeram_256x128"))
    lines = ["VERSION 5.8 ;", "DESIGN cuckoo_reg ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {len(components)} ;"]
    for position, (name, master) in enumerate(components):
        lines.append(f"    - {name} {master} + PLACED ( {position * 540} 2160 ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    (folder / "bad_slvt.def").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
