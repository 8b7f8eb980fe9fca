#!/usr/bin/env python3
"""Clock trees at every corner, one OpenROAD session each."""

import argparse
import os
import subprocess
import sys
import threading

NAME = "check-clocks"


def run_session(args, corner, mode):
    log_path = os.path.join(args.logs, f"check_clocks_{corner}_{mode}.log")
    env = dict(os.environ, CHECK_DB=args.database, CHECK_CORNER=corner, CHECK_MODE=mode,
               CHECK_THREADS=str(args.threads), CHECK_PARASITICS=args.parasitics, CHECK_SCRATCH=args.scratch)
    command = [args.openroad, "-no_init", "-exit", args.script]
    print(f"{NAME}: {corner} {mode}: session started, log {log_path}", flush=True)
    figures = {}
    failures = []
    done = False
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(args.timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            text = line.rstrip("\n")
            if text.startswith((f"{NAME}: ", "FAIL ", "Error")):
                print(text, flush=True)
            if text.startswith("FAIL "):
                failures.append(text.split(": ", 1)[1])
            elif text.startswith(f"{NAME}: {corner} {mode}: done, "):
                done = True
            elif text.startswith("figure "):
                fields = text.split()
                try:
                    if len(fields) == 6 and fields[1:3] == [corner, mode]:
                        figures[(fields[3], fields[4])] = float(fields[5])
                    elif len(fields) == 5 and fields[1:3] == [corner, mode]:
                        figures[("", fields[3])] = float(fields[4])
                    else:
                        raise ValueError(text)
                except ValueError:
                    failures.append(f"unparsed line in {log_path}: {text}")
        status = process.wait()
        timed_out = not watchdog.is_alive()
        watchdog.cancel()
    if timed_out:
        failures.append(f"timed out after {args.timeout} s")
    elif not done:
        failures.append(f"OpenROAD stopped with status {status} before the end, see {log_path}")
    elif status != 0 and not failures:
        failures.append(f"OpenROAD ended with status {status} and no fault, see {log_path}")
    return figures, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", required=True)
    parser.add_argument("--parasitics", required=True, help="folders searched in turn for foglia_ccp_CORNER.spef")
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "clocks.tcl"))
    args = parser.parse_args()

    if not os.path.exists(args.database):
        print(f"FAIL {NAME}: no database {args.database}")
        return 1
    os.makedirs(args.scratch, exist_ok=True)
    os.makedirs(args.logs, exist_ok=True)

    # Run each corner and mode in a session of its own
    results = {}
    failures = []
    for corner in args.corners.split():
        for mode in args.modes.split():
            figures, session_failures = run_session(args, corner, mode)
            results[(corner, mode)] = figures
            failures += [f"{corner} {mode}: {reason}" for reason in session_failures]

    # Summarize the trees
    columns = [("core_clk", "registers_insertion_mean_ps", "core mean"),
               ("core_clk", "skew_ps", "core skew"),
               ("core_clk", "macros_insertion_mean_ps", "macro mean"),
               ("axi_clk", "registers_insertion_mean_ps", "axi mean"),
               ("axi_clk", "skew_ps", "axi skew"),
               ("", "offset_ps", "offset"),
               ("core_clk", "worst_slew_ps", "core slew"),
               ("axi_clk", "worst_slew_ps", "axi slew")]
    print(f"{NAME}: corner mode  " + "".join(f"{title:>12}" for _, _, title in columns) + "  (ps)")
    for (corner, mode), figures in results.items():
        cells = [figures.get((clock, key)) for clock, key, _ in columns]
        print(f"{NAME}: {corner:<6} {mode:<5}" + "".join(f"{'-' if value is None else f'{value:.1f}':>12}" for value in cells))

    if failures:
        print(f"FAIL {NAME}: {len(failures)} faults; " + "; ".join(failures[:3]))
        return 1
    print(f"PASS {NAME}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
