"""Compare the port timing of the block with that of its Liberty model."""

import argparse
import statistics
import sys

CHECKS = ("setup", "hold")
EDGES = ("rise", "fall")
EPSILON = 0.01


class Unreadable(Exception):
    pass


def read_frame(path, side, corner):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not lines or lines[0].split() != ["frame", side, corner]:
        raise Unreadable(f"{path}: no 'frame {side} {corner}' header")
    ports, rows, empty, clocks = {}, {}, set(), {}
    count = None
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        where = f"{path} line {number}"
        if count is not None:
            raise Unreadable(f"{where}: text after the end line")
        if words[:1] == ["clock"] and len(words) == 3 and words[1] not in clocks:
            clocks[words[1]] = words[2]
        elif words[:1] == ["port"] and len(words) == 4 and words[2] in ("input", "output") \
                and words[3] in ("clock", "data"):
            ports[words[1]] = (words[2], words[3])
        elif words[:1] == ["none"] and len(words) == 4 and words[2] in CHECKS and words[3] in EDGES:
            empty.add(tuple(words[1:4]))
        elif words[:1] == ["row"] and len(words) == 12 and words[2] in CHECKS and words[3] in EDGES:
            try:
                slack, start, target, required, margin = (float(word) for word in words[5:10])
                path_delay = {"0": False, "1": True}[words[10]]
            except (ValueError, KeyError):
                raise Unreadable(f"{where}: '{line}'")
            key = tuple(words[1:5])
            if key in rows:
                raise Unreadable(f"{where}: second row for {' '.join(key)}")
            rows[key] = dict(slack=slack, start=start, target=target, required=required,
                             margin=margin, path_delay=path_delay, far=words[11])
        elif words[:1] == ["end"] and len(words) == 2 and words[1].isdigit():
            count = int(words[1])
        else:
            raise Unreadable(f"{where}: '{line}'")
    if count is None:
        raise Unreadable(f"{path}: no end line, the session stopped while writing")
    if count != len(rows):
        raise Unreadable(f"{path}: {len(rows)} rows, the end line gives {count}")

    if not clocks:
        raise Unreadable(f"{path}: no clock line")
    for clock, source in clocks.items():
        if ports.get(source, (None, None))[1] != "clock":
            raise Unreadable(f"{path}: clock {clock} comes from {source}, which is no clock port")

    # Every data port needs a row or an explicit none for each check and edge
    for (port, check, edge, _clock) in rows:
        if port not in ports or ports[port][1] != "data":
            raise Unreadable(f"{path}: row for {port}, which is no data port")
    for port, (_direction, kind) in ports.items():
        for check in CHECKS:
            for edge in EDGES:
                found = any(key[:3] == (port, check, edge) for key in rows)
                if kind == "data" and found == ((port, check, edge) in empty):
                    raise Unreadable(f"{path}: {port} {check} {edge} needs either rows or none")
    return ports, rows, empty, clocks


def frame_shift(port, direction, check, block, model):
    """Time that the model frame lacks against the block's, added to the model's slack."""
    # Place the port's budget on the same reference
    # The SDC refers each budget to a register inside the block. In the model
    # frame that register is the model's clock pin, with no latency.
    if direction == "input":
        shift = model["start"] - block["start"]
    else:
        shift = block["target"] - model["target"]
    if check == "hold":
        shift = -shift
    if not (block["path_delay"] or model["path_delay"]):
        return shift, ""
    if block["path_delay"] != model["path_delay"] or check != "setup":
        raise Unreadable(f"{port} {check}: a path delay on one side only or on hold, with no rule to compare")

    # Add the capture latency that a latency-free bound leaves out
    # The model's setup arc holds the latency to the capturing register, which
    # set_max_delay -ignore_clock_latency drops from the block's check only.
    bound = model["required"] + model["margin"] - model["target"]
    block_bound = block["required"] + block["margin"]
    if abs(block_bound - bound) < EPSILON:
        return shift + model["target"] - block["target"], "latency-free bound"
    if abs(block_bound - block["target"] - bound) < EPSILON:
        return shift, "bound"
    raise Unreadable(f"{port} setup: the bound is {block_bound:.2f} ps in the block and {bound:.2f} ps in the model")


def compare(block_frame, model_frame, limits, exempt=None):
    """Rows of both frames side by side. Output rows of the exempt check are kept out of the limits."""
    block_ports, block_rows, block_empty, block_clocks = block_frame
    model_ports, model_rows, model_empty, model_clocks = model_frame
    problems, table, untimed = [], [], []
    for clock in sorted(set(block_clocks) | set(model_clocks)):
        if block_clocks.get(clock) != model_clocks.get(clock):
            problems.append(f"clock {clock} comes from {block_clocks.get(clock, 'nothing')} in the block, "
                            f"from {model_clocks.get(clock, 'nothing')} in the model")
    for port in sorted(set(block_ports) | set(model_ports)):
        if port not in model_ports:
            problems.append(f"port {port} is missing from the model")
            continue
        if port not in block_ports:
            problems.append(f"port {port} of the model is no port of the block")
            continue
        if block_ports[port] != model_ports[port]:
            problems.append(f"port {port} is {' '.join(block_ports[port])} in the block, "
                            f"{' '.join(model_ports[port])} in the model")
            continue
        if block_ports[port][1] == "clock":
            untimed.append((port, "-", "-", "clock port"))
        for check in CHECKS:
            for edge in EDGES:
                if (port, check, edge) in block_empty and (port, check, edge) in model_empty:
                    untimed.append((port, check, edge, "no path in either frame"))
    for key in sorted(set(block_rows) | set(model_rows)):
        port, check, edge, clock = key
        if port not in block_ports or port not in model_ports:
            continue
        if key not in model_rows:
            problems.append(f"{port} {check} {edge} {clock} is timed in the block, not in the model")
            continue
        if key not in block_rows:
            problems.append(f"{port} {check} {edge} {clock} is timed in the model, not in the block")
            continue
        block, model = block_rows[key], model_rows[key]
        try:
            shift, note = frame_shift(port, block_ports[port][0], check, block, model)
        except Unreadable as error:
            problems.append(str(error))
            continue
        difference = model["slack"] + shift - block["slack"]
        optimistic, pessimistic = limits[check]
        beyond = difference > optimistic or difference < -pessimistic
        direction = block_ports[port][0]

        # Exempt the output check that the model's arcs are not fitted to
        # An output edge has one arc, from the late path, for both checks, so
        # the other check keeps the early and late gap of the block's paths.
        exempted = direction == "output" and check == exempt
        table.append(dict(port=port, direction=direction, check=check, edge=edge, clock=clock,
                          block=block["slack"], model=model["slack"], shift=shift, difference=difference,
                          beyond=beyond, over=beyond and not exempted, exempt=exempted, note=note,
                          far=block["far"]))
    return problems, table, untimed


def write_table(path, corner, table, untimed, limits, exempt):
    with open(path, "w") as handle:
        handle.write(f"# Port slacks of foglia_ccp and of its {corner} model, in ps\n")
        handle.write("# shift: the reference latency that the model frame lacks, added to the model's slack\n")
        handle.write("# difference: model slack plus shift less block slack, positive where the model is optimistic\n")
        for check in CHECKS:
            handle.write(f"# {check} limit: +{limits[check][0]} ps optimistic, -{limits[check][1]} ps pessimistic\n")
        if exempt:
            handle.write(f"# exempt: output {exempt} rows, since the {corner} model's output arcs are fitted "
                         f"to the other check\n")
        handle.write(f"{'port':<16} {'clock':<9} {'check':<5} {'edge':<4} {'block':>9} {'model':>9} "
                     f"{'shift':>8} {'difference':>10}  verdict  block path\n")
        for row in table:
            verdict = "exempt" if row["exempt"] else "OVER" if row["over"] else "ok"
            extra = f" ({row['note']})" if row["note"] else ""
            handle.write(f"{row['port']:<16} {row['clock']:<9} {row['check']:<5} {row['edge']:<4} "
                         f"{row['block']:9.2f} {row['model']:9.2f} {row['shift']:8.2f} "
                         f"{row['difference']:+10.2f}  {verdict:<7}  {row['far']}{extra}\n")
        for port, check, edge, reason in untimed:
            handle.write(f"{port:<16} {'-':<9} {check:<5} {edge:<4} {'-':>9} {'-':>9} {'-':>8} {'-':>10}  "
                         f"{'-':<7}  {reason}\n")


def summarize(corner, table, limits):
    for check in CHECKS:
        rows = [row for row in table if row["check"] == check and not row["exempt"]]
        if not rows:
            print(f"views_compare: FAIL {corner} {check}: no port timed")
            continue
        optimistic, pessimistic = limits[check]
        worst = max(rows, key=lambda row: row["difference"] - optimistic if row["difference"] > 0
                    else -row["difference"] - pessimistic)
        over = sum(row["over"] for row in rows)
        ports = len({row["port"] for row in rows})
        mean = statistics.fmean(row["difference"] for row in rows)
        low = min(row["difference"] for row in rows)
        high = max(row["difference"] for row in rows)
        print(f"views_compare: {corner} {check}: {ports} ports, worst {worst['difference']:+.2f} ps at "
              f"{worst['port']} {worst['edge']} {worst['clock']}, mean {mean:+.2f} ps, "
              f"range {low:+.2f} to {high:+.2f} ps, {over} rows over +{optimistic}/-{pessimistic} ps")


def summarize_exempt(corner, table, limits, exempt):
    rows = [row for row in table if row["exempt"]]
    fitted = "setup" if exempt == "hold" else "hold"
    if not rows:
        print(f"views_compare: FAIL {corner} EXCEPTION output {exempt}: no row to exempt")
        return False
    worst = max(rows, key=lambda row: abs(row["difference"]))
    optimistic, pessimistic = limits[exempt]
    print(f"views_compare: {corner} EXCEPTION output {exempt}: {len(rows)} rows not judged, the {corner} "
          f"model's output arcs are fitted to {fitted}; worst {worst['difference']:+.2f} ps at {worst['port']} "
          f"{worst['edge']} {worst['clock']}, {sum(row['beyond'] for row in rows)} rows beyond "
          f"+{optimistic}/-{pessimistic} ps")
    return True


def output_checks(words):
    """Corner to the check that its model's output arcs are fitted to, from CORNER=CHECK words."""
    checks = {}
    for word in words:
        corner, _, check = word.partition("=")
        if not corner or check not in CHECKS or corner in checks:
            raise SystemExit(f"views_compare: '{word}' names no corner and check")
        checks[corner] = check
    return checks


def exempt_check(corner, words):
    """The output check that is left out of the limits at this corner, or None."""
    fitted = output_checks(words).get(corner)
    return None if fitted is None else "hold" if fitted == "setup" else "setup"


def check_baseline(path, table, ports, hold_shift):
    """Count the input hold rows that moved by the shift and list every other row that moved."""
    baseline = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 8 and words[2] in CHECKS and words[3] in EDGES and words[7] != "-":
                    baseline[tuple(words[:4])] = float(words[7])
    except (OSError, ValueError) as error:
        return 0, [f"{path} unreadable: {error}"]
    moved, wrong = 0, []
    for row in table:
        key = (row["port"], row["clock"], row["check"], row["edge"])
        if key not in baseline:
            wrong.append(f"{' '.join(key)} is not in {path}")
            continue
        shifted = row["check"] == "hold" and ports[row["port"]][0] == "input"
        expected = baseline[key] - (hold_shift if shifted else 0.0)
        if abs(row["difference"] - expected) > 0.05:
            wrong.append(f"{' '.join(key)} moved from {baseline[key]:+.2f} to {row['difference']:+.2f} ps")
        elif shifted:
            moved += 1
    return moved, wrong


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--setup-limit", type=float, nargs=2, required=True, metavar=("OPTIMISTIC", "PESSIMISTIC"))
    parser.add_argument("--hold-limit", type=float, nargs=2, required=True, metavar=("OPTIMISTIC", "PESSIMISTIC"))
    parser.add_argument("--baseline", help="table of the whole model, when this one is damaged")
    parser.add_argument("--hold-shift", type=float, default=0.0, help="ps added to the damaged model's hold arcs")
    parser.add_argument("--output-checks", nargs="*", default=[], metavar="CORNER=CHECK",
                        help="check that each corner's output arcs are fitted to; the other one is exempt")
    arguments = parser.parse_args()
    limits = dict(setup=arguments.setup_limit, hold=arguments.hold_limit)
    exempt = exempt_check(arguments.corner, arguments.output_checks)

    try:
        block = read_frame(arguments.block, "block", arguments.corner)
        model = read_frame(arguments.model, "model", arguments.corner)
    except Unreadable as error:
        print(f"views_compare: FAIL {arguments.corner} unreadable: {error}")
        return 1
    block_ports = block[0]
    problems, table, untimed = compare(block, model, limits, exempt)
    write_table(arguments.table, arguments.corner, table, untimed, limits, exempt)
    print(f"views_compare: {arguments.corner} table {arguments.table}, {len(table)} rows compared, "
          f"{len(untimed)} with no path or a clock")
    for problem in problems:
        print(f"views_compare: FAIL {arguments.corner} {problem}")
    summarize(arguments.corner, table, limits)
    if exempt and not summarize_exempt(arguments.corner, table, limits, exempt):
        problems.append("exception")
    over = sorted((row for row in table if row["over"]), key=lambda row: -abs(row["difference"]))
    for row in over[:5]:
        print(f"views_compare: FAIL {arguments.corner} {row['check']} {row['port']} {row['edge']} "
              f"{row['clock']} differs by {row['difference']:+.2f} ps")
    if len(over) > 5:
        print(f"views_compare: FAIL {arguments.corner} {len(over) - 5} more rows over the limits, "
              f"listed as OVER in {arguments.table}")

    if arguments.baseline:
        moved, wrong = check_baseline(arguments.baseline, table, block_ports, arguments.hold_shift)
        for line in wrong[:5]:
            print(f"views_compare: FAIL {arguments.corner} against the whole model: {line}")
        print(f"views_compare: {arguments.corner} {moved} input hold rows moved by {-arguments.hold_shift:+.2f} ps "
              f"against the whole model, {len(wrong)} rows otherwise")
        if wrong or not moved:
            problems.append("baseline")

    for check in CHECKS:
        if not any(row["check"] == check and not row["exempt"] for row in table):
            problems.append(f"no {check} row")
    failed = bool(problems) or any(row["over"] for row in table)
    print(f"views_compare: {arguments.corner} {'FAIL' if failed else 'PASS'}"
          f"{f', output {exempt} rows exempt' if exempt else ''}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
