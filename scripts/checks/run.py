#!/usr/bin/env python3
"""Run one check with a time-out, keep its log and print its progress."""

import argparse
import os
import re
import signal
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--expect", action="append", default=[],
                        help="a pattern that a FAIL line must match; the check must then fail")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")

    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    print(f"checks: {args.name}, log {args.log}", flush=True)
    fail_lines = []
    verdict_pass = False
    timed_out = False

    # Stream the progress lines and keep every line in the log
    with open(args.log, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)

        def stop(signum, frame):
            nonlocal timed_out
            timed_out = True
            os.killpg(process.pid, signal.SIGKILL)

        signal.signal(signal.SIGALRM, stop)
        signal.alarm(args.timeout)
        tail = []
        for line in process.stdout:
            log.write(line)
            text = line.rstrip("\n")
            if text.startswith(f"{args.name}") or text.startswith(("PASS ", "FAIL ", "Error")):
                print(text, flush=True)
            else:
                tail = (tail + [text])[-15:]
            if text.startswith("FAIL "):
                fail_lines.append(text)
            if text == f"PASS {args.name}":
                verdict_pass = True
        status = process.wait()
        signal.alarm(0)

    # Turn a crash, a time-out or a missing verdict into a failure
    reason = ""
    if timed_out:
        reason = f"timed out after {args.timeout} s"
    elif status != 0 and not fail_lines:
        reason = f"stopped with status {status} and no FAIL line"
    elif status == 0 and (fail_lines or not verdict_pass):
        reason = "ended with status 0 but without a lone PASS line"
    if reason:
        if tail and not timed_out:
            print("\n".join(tail))
        line = f"FAIL {args.name}: {reason}, see {args.log}"
        print(line, flush=True)
        fail_lines.append(line)
    failed = bool(fail_lines)

    if not args.expect:
        return 1 if failed else 0

    # A bad input must fail for the planted reason
    if not failed:
        print(f"checks: {args.name} passed a bad input")
        return 1
    for pattern in args.expect:
        if not any(re.search(pattern, line) for line in fail_lines):
            print(f"checks: {args.name} missed '{pattern}'")
            return 1
    print(f"checks: {args.name} caught the bad input ({'; '.join(args.expect)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
