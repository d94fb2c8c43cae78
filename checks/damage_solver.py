#!/usr/bin/env python3

import sys

# the flag of the gain products is taken in every update cycle but the one in which they leave the multipliers
ORIGINAL = """        if (update_stage[4]) begin
            gain_error0    <= mul_a_product;
            gain_error1    <= mul_b_product;
            gain_error_sat <= mul_a_saturated | mul_b_saturated;
        end
"""
DAMAGED = """        if (update_stage[4]) begin
            gain_error0    <= mul_a_product;
            gain_error1    <= mul_b_product;
        end
        if (!update_stage[4]) begin
            gain_error_sat <= mul_a_saturated | mul_b_saturated;
        end
"""


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: damage_solver.py SOLVER_SV OUTPUT")
    text = open(sys.argv[1]).read()
    if text.count(ORIGINAL) != 1:
        print(f"{sys.argv[1]}: the capture of the gain product flag was not found once")
        print("FAIL")
        sys.exit(1)
    with open(sys.argv[2], "w") as output:
        output.write(text.replace(ORIGINAL, DAMAGED))
    print(f"{sys.argv[2]}: solver with the gain product flag taken outside update stage 4")


if __name__ == "__main__":
    main()
