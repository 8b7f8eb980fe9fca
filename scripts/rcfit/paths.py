"""Estimated against extracted data-path delay"""

import argparse
import json
import os
import sys

limit = 0.05


def fail(message):
    print(f"rc-check: FAIL {message}")
    sys.exit(1)


def load_json(text, where):
    try:
        report = json.loads(text)
    except json.JSONDecodeError as error:
        fail(f"{where} is not a timing report ({error})")
    checks = report.get("checks") if isinstance(report, dict) else None
    if not isinstance(checks, list):
        fail(f"{where} holds no list of checks")
    return checks


def launch_of(check, where):
    """Launch pin and its arrival: the register clock pin, or the input port"""
    try:
        clock_path = check.get("source_clock_path") or []
        data_path = check["source_path"]
        if clock_path:
            point = clock_path[-1]
        else:
            point = data_path[0]
        pin = point["pin"]
        arrival = float(point["arrival"])
        delay = float(check["data_arrival_time"]) - arrival
        pins = [point["pin"] for point in data_path]
        slack = float(check["slack"])
        endpoint = check["endpoint"]
        startpoint = check["startpoint"]
    except (KeyError, TypeError, ValueError, IndexError) as error:
        fail(f"{where} lacks a value ({error!r})")
    if delay <= 0:
        fail(f"{where} has a data-path delay of {delay * 1e12:.1f} ps")
    return {"from": pin, "to": endpoint, "start": startpoint, "delay": delay, "slack": slack, "pins": pins}


def select(options):
    path = os.path.join(options.out, "estimated.json")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as report:
        checks = load_json(report.read(), path)
    paths = [launch_of(check, f"{path} check {index}") for index, check in enumerate(checks)]
    paths.sort(key=lambda path: path["slack"])
    chosen = []
    seen = set()
    for path in paths:
        pair = (path["from"], path["to"])
        if pair in seen:
            continue
        seen.add(pair)
        chosen.append(path)
        if len(chosen) == options.count:
            break
    if len(chosen) < options.count:
        fail(f"only {len(chosen)} distinct paths in {path}, {options.count} wanted")
    with open(os.path.join(options.out, "pairs.tsv"), "w") as table:
        table.write("index\tfrom\tto\tslack_ps\tdelay_ps\tpins\n")
        for index, path in enumerate(chosen):
            table.write(f"{index}\t{path['from']}\t{path['to']}\t{path['slack'] * 1e12:.2f}\t"
                        f"{path['delay'] * 1e12:.2f}\t{' '.join(path['pins'])}\n")
    print(f"rc-check: {len(chosen)} worst paths selected, slack {chosen[0]['slack'] * 1e12:.1f} "
          f"to {chosen[-1]['slack'] * 1e12:.1f} ps on the estimate")


def read_pairs(out):
    path = os.path.join(out, "pairs.tsv")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    pairs = []
    with open(path) as table:
        table.readline()
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number} has {len(fields)} fields")
            try:
                pairs.append({"index": int(fields[0]), "from": fields[1], "to": fields[2],
                              "slack": float(fields[3]), "delay": float(fields[4]), "pins": fields[5].split()})
            except ValueError:
                fail(f"{path} line {number} holds a value that is not a number")
    return pairs


def read_extracted(out):
    return read_records(os.path.join(out, "extracted.txt"))


def read_records(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    records = {}
    index = None
    body = []
    with open(path) as text:
        for line in text:
            if line.startswith("pair "):
                if index is not None:
                    records[index] = "".join(body)
                try:
                    index = int(line.split()[1])
                except (IndexError, ValueError):
                    fail(f"{path} has a bad record line '{line.strip()}'")
                body = []
            elif index is None:
                fail(f"{path} starts with '{line.strip()}'")
            else:
                body.append(line)
    if index is not None:
        records[index] = "".join(body)
    return records


def compare(options):
    pairs = read_pairs(options.out)
    if len(pairs) != options.count:
        fail(f"{len(pairs)} pairs selected, {options.count} wanted")
    records = read_extracted(options.out)
    rows = []
    for pair in pairs:
        where = f"pair {pair['index']} ({pair['from']} to {pair['to']})"
        if pair["index"] not in records:
            fail(f"{where} has no extracted record")
        text = records[pair["index"]].strip()
        if text == "missing":
            fail(f"{where}: a pin is missing from the routed block")
        if text == "no path":
            fail(f"{where}: the extracted session finds no path through the estimate's pins")
        checks = load_json(text, f"extracted {where}")
        if not checks:
            fail(f"{where}: no path in the extracted session")
        path = launch_of(checks[0], f"extracted {where}")
        if path["to"] != pair["to"] or path["from"] != pair["from"]:
            fail(f"{where}: the extracted path runs from {path['from']} to {path['to']}")
        if path["pins"] != pair["pins"]:
            fail(f"{where}: the extracted path leaves the estimate's pins")
        estimated = pair["delay"]
        extracted = path["delay"] * 1e12
        rows.append({"pair": pair, "estimated": estimated, "extracted": extracted, "slack": path["slack"] * 1e12,
                     "error": (estimated - extracted) / extracted, "same": path["pins"] == pair["pins"]})

    lines = []

    def say(text):
        print(f"rc-check: {text}")
        lines.append(text)

    errors = [row["error"] for row in rows]
    worst = max(rows, key=lambda row: abs(row["error"]))
    outside = [row for row in rows if abs(row["error"]) > limit]
    say(f"{len(rows)} paths, layer RC from {options.rc}")
    say(f"every extracted path is timed through the estimate's pins")
    say(f"error of the estimated data-path delay: mean {100 * sum(errors) / len(errors):+.2f}%, "
        f"mean magnitude {100 * sum(abs(error) for error in errors) / len(errors):.2f}%, "
        f"from {100 * min(errors):+.2f}% to {100 * max(errors):+.2f}%")
    say(f"worst {100 * worst['error']:+.2f}%: estimated {worst['estimated']:.1f} ps, "
        f"extracted {worst['extracted']:.1f} ps, {worst['pair']['from']} to {worst['pair']['to']}")

    # Histogram in steps of one percent
    edges = list(range(-10, 11))
    counts = [0] * (len(edges) + 1)
    for error in errors:
        percent = 100 * error
        slot = 0
        while slot < len(edges) and percent >= edges[slot]:
            slot += 1
        counts[slot] += 1
    tallest = max(counts)
    for slot, count in enumerate(counts):
        if slot == 0:
            label = f"      < {edges[0]:+d}%"
        elif slot == len(edges):
            label = f"     >= {edges[-1]:+d}%"
        else:
            label = f"{edges[slot - 1]:+3d}% to {edges[slot]:+3d}%"
        bar = "#" * (0 if count == 0 else max(1, round(50 * count / tallest)))
        say(f"  {label}  {count:4d}  {bar}")

    with open(os.path.join(options.out, "paths.tsv"), "w") as table:
        table.write("index\tfrom\tto\testimated_ps\textracted_ps\terror_percent\t"
                    "estimated_slack_ps\textracted_slack_ps\tsame_pins\n")
        for row in rows:
            table.write(f"{row['pair']['index']}\t{row['pair']['from']}\t{row['pair']['to']}\t"
                        f"{row['estimated']:.1f}\t{row['extracted']:.1f}\t{100 * row['error']:+.2f}\t"
                        f"{row['pair']['slack']:.1f}\t{row['slack']:.1f}\t"
                        f"{'yes' if row['same'] else 'no'}\n")
    if outside:
        say(f"FAIL {len(outside)} of {len(rows)} paths are more than {100 * limit:.0f}% off the extracted delay")
    else:
        say(f"PASS every one of {len(rows)} paths is within {100 * limit:.0f}% of the extracted delay")
    with open(os.path.join(options.out, "rc_check.txt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    if outside:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["select", "compare"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--rc", default="")
    options = parser.parse_args()
    if options.step == "select":
        select(options)
    else:
        compare(options)


if __name__ == "__main__":
    main()
