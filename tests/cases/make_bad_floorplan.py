#!/usr/bin/env python3
"""A square core, an unmirrored SRAM, a pixel input on the east edge and a chain ending on a first stage."""

import sys
from pathlib import Path

UNITS = 1000
SRAM_WIDTH = 16.72
SRAM_HEIGHT = 84.0
CORE = 2.16
SIDE = 160.38
PAIRS = [
    ("u_trans_delay.u_even.u_macro", "u_trans_delay.u_odd.u_macro"),
    ("u_refl_buffer.u_pair_a_even.u_macro", "u_refl_buffer.u_pair_a_odd.u_macro"),
    ("u_refl_buffer.u_pair_b_even.u_macro", "u_refl_buffer.u_pair_b_odd.u_macro"),
]


def dbu(value):
    return int(round(value * UNITS))


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).parent
    die = SIDE + 2 * CORE
    rows = int(round(SIDE / 0.27))
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN cuckoo_reg ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(die)} {dbu(die)} ) ;"]
    lines.append(f"ROW ROW_0 asap7sc7p5t {dbu(CORE)} {dbu(CORE)} N "
                 f"DO {int(round(SIDE / 0.054))} BY {rows} STEP 54 270 ;")

    components = []
    blockages = []
    x = CORE + 6.048
    for west, east in PAIRS:
        for name, orient in ((west, "FN"), (east, "N")):
            if name == "u_trans_delay.u_even.u_macro":
                orient = "N"
            components.append(f"- {name} fakeram_256x128 + FIXED ( {dbu(x)} {dbu(CORE)} ) {orient} "
                              f"+ HALO 2160 0 2160 2160 ;")
            blockages.append(f"- PLACEMENT RECT ( {dbu(x - 2.16)} {dbu(CORE)} ) "
                             f"( {dbu(x + SRAM_WIDTH + 2.16)} {dbu(CORE + SRAM_HEIGHT + 2.16)} ) ;")
            x += SRAM_WIDTH + 14.256
        x += 6.048
    flops = ["u_core_sync.stage1", "u_core_sync.stage2", "u_port.request", "u_port.address"]
    for index, name in enumerate(flops):
        components.append(f"- {name} SDFHx1_ASAP7_75t_L + PLACED ( {dbu(CORE + 2 * index)} {dbu(CORE + 100)} ) N ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += [f"    {c}" for c in components]
    lines.append("END COMPONENTS")

    pins = [("trans_in_valid", "M4", die, die / 2),
            ("trans_out_valid", "M4", die, die / 3),
            ("clk", "M5", die / 2, die),
            ("VDD", "M9", die / 2, die / 2)]
    lines.append(f"PINS {len(pins)} ;")
    for name, layer, px, py in pins:
        use = "POWER" if name == "VDD" else "SIGNAL"
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE {use} "
                     f"+ PORT + LAYER {layer} ( -12 -12 ) ( 12 12 ) + PLACED ( {dbu(px)} {dbu(py)} ) N ;")
    lines.append("END PINS")
    lines.append(f"BLOCKAGES {len(blockages)} ;")
    lines += [f"    {b}" for b in blockages]
    lines.append("END BLOCKAGES")
    lines.append("END DESIGN")
    (folder / "bad_floorplan.def").write_text("\n".join(lines) + "\n")

    chains = []
    for index in range(9):
        clock = "cfg_clk" if index == 8 else "clk"
        members = ["u_port.request"] if index == 8 else ["u_port.address", "u_core_sync.stage1"] if index == 3 else []
        chains.append(f"chain {index} clock {clock} length {len(members)} in scan_in[{index}] out scan_out[{index}]")
        chains += [f"  {member}" for member in members]
    (folder / "bad_scan_chains.txt").write_text("\n".join(chains) + "\n")


if __name__ == "__main__":
    main()
