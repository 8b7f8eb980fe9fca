#!/usr/bin/env python3
"""Write stage timing reports for the stage margin check."""

import argparse
import os

# Setup WNS in ps after each stage
WNS = {"synth": 312.3, "floorplan": 299.8, "place": 133.7, "cts": 96.0, "groute": 70.0, "route": 50.0, "final": 55.0}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--garble", help="stage whose setup line is written in a form the check must refuse")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for stage, wns in WNS.items():
        if stage == args.garble:
            line = f"setup wns {wns:.1f}ps, tns 0.0 ps at SS in func after {stage}"
        else:
            line = f"setup wns {wns:.1f} ps, tns 0.0 ps at SS in func after {stage}"
        with open(os.path.join(args.out, f"{stage}_timing.txt"), "w") as report:
            report.write(f"instances 81689\n{line}\nhold wns 20.7 ps at SS in func, before any hold repair\n")
    print(f"case: reports for {', '.join(WNS)} in {args.out}" + (f", {args.garble} garbled" if args.garble else ""))


if __name__ == "__main__":
    main()
