#!/usr/bin/env python3
# Unknown core reset for xsim-detects

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "sim"))
from netlist import Netlist, NetlistError, replace_pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    # Drive the core reset synchronizer's output flip-flop from X
    # Its output then never settles, so the core never leaves an unknown
    # reset state.
    try:
        netlist = Netlist(args.netlist)
        flops = [name for name in netlist.instances if name.startswith("u_intake.rst_sync_n")]
        if len(flops) != 1:
            raise NetlistError(f"expected one u_intake.rst_sync_n flip-flop, found {len(flops)}")
        text = replace_pin(netlist.text, flops[0], "D", "1'bx")
        print(f"xsim_reset_x: D of {flops[0]} tied to X")
    except (NetlistError, OSError) as error:
        print(f"xsim_reset_x: FAIL {error}")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as out:
        out.write(text)
    print(f"xsim_reset_x: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
