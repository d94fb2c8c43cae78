#!/usr/bin/env python3
"""Sustained window of a bench run, from its stimulus and expected outputs.

The window runs from the clock edge that launches the first output beat to the end of the cycle in which the
last input beat is sampled. Edge k of the bench's clock comes at 0.001 ns + half a period + k periods, and
entry k of both files belongs to the cycle of edge k.
"""

import argparse
import sys


def expand(path, width_bits, length_high):
    """Run-length entries of a hex file, expanded to one value per cycle (only the control byte is kept)."""
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            entry = int(line, 16)
            length = (entry >> (length_high - 15)) & 0xFFFF
            if length == 0:
                break
            control = (entry >> (length_high - 23)) & 0xFF
            values.extend([control] * length)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stimulus")
    parser.add_argument("expected")
    parser.add_argument("--period-ns", type=float, default=1.066667)
    arguments = parser.parse_args()

    # stimulus control byte: bit 1 trans_in_valid; expected flags: bit 0 trans_out_valid, bit 3 refl_out_valid
    stimulus = expand(arguments.stimulus, 280, 279)
    expected = expand(arguments.expected, 176, 175)
    inputs = [cycle for cycle, control in enumerate(stimulus) if control & 0x02]
    outputs = [cycle for cycle, flags in enumerate(expected) if flags & 0x40 and flags & 0x09]
    if not inputs or not outputs:
        print("no input or no output beat", file=sys.stderr)
        return 1
    first_output = outputs[0]
    last_input = inputs[-1]
    if last_input <= first_output:
        print(f"no sustained window: last input beat {last_input}, first output beat {first_output}",
              file=sys.stderr)
        return 1

    def edge_ns(cycle):
        return 0.001 + arguments.period_ns / 2.0 + cycle * arguments.period_ns

    print(f"first_output_cycle {first_output}")
    print(f"last_input_cycle {last_input}")
    print(f"window_cycles {last_input + 1 - first_output}")
    print(f"from_ns {edge_ns(first_output):.3f}")
    print(f"to_ns {edge_ns(last_input + 1):.3f}")
    print(f"run_cycles {len(stimulus)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
