#!/usr/bin/env python3
# Broken scan chains for scan-sim-detects

import argparse
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "sim"))
from netlist import Netlist, NetlistError, replace_pin, verilog_name

SWAP_CHAIN, SWAP_FIRST, SWAP_SECOND = 2, 100, 400
TIE_CHAIN, TIE_CELL = 5, 300


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        chains = json.load(open(args.chains))["chains"]
        netlist = Netlist(args.netlist)
        text = netlist.text

        # Swap the SI pins of two flip-flops in one chain
        cells = [re.sub(r"\\(.)", r"\1", name) for name in chains[SWAP_CHAIN]["cells"]]
        first, second = cells[SWAP_FIRST], cells[SWAP_SECOND]
        first_si = netlist.pin_net(first, "SI")
        second_si = netlist.pin_net(second, "SI")
        text = replace_pin(text, first, "SI", verilog_name(second_si))
        text = replace_pin(text, second, "SI", verilog_name(first_si))
        print(f"scan_broken: chain {SWAP_CHAIN}: swapped SI of {first} ({first_si}) and {second} ({second_si})")

        # Tie one SI off in another chain
        cells = [re.sub(r"\\(.)", r"\1", name) for name in chains[TIE_CHAIN]["cells"]]
        tied = cells[TIE_CELL]
        text = replace_pin(text, tied, "SI", "1'b0")
        print(f"scan_broken: chain {TIE_CHAIN}: tied SI of {tied} to 0")
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan_broken: FAIL {error}")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as out:
        out.write(text)
    print(f"scan_broken: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
