"""Layer RC tuned on the delay of the worst paths"""

import argparse
import datetime
import json
import os
import re
import sys
import textwrap

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import paths  # noqa: E402

limit = 0.05

# Relative step of each trial and the band around the per-net fit
step = 0.10
band = 0.25

# Worst errors this close to the best count as equal, and the values nearest
# the per-net fit win among them
tie = 0.005


def fail(message):
    print(f"rc-fit: FAIL {message}")
    sys.exit(1)


paths.fail = fail
layer_line = re.compile(r"^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)\s*$")
via_line = re.compile(r"^set_layer_rc -via (\S+) -resistance (\S+)\s*$")
wire_line = re.compile(r"^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)\s*$")


def read_start(options):
    for path in (options.start, options.values):
        if not os.path.exists(path):
            fail(f"{path} is missing")
    with open(options.start) as script:
        lines = script.read().splitlines()
    with open(options.values) as values:
        start = json.load(values)
    return lines, start


def parameters_of(start):
    """Each fitted metal's R and C and each cut's R"""
    names = []
    for index, metal in enumerate(start["metals"]):
        if start["shares"]["signal"][index] >= 0.002:
            names += [(metal, "R"), (metal, "C")]
    names += [(cut, "R") for cut in start["cuts"]]
    return names


def render(lines, start, factors, header):
    """The start file with every value scaled by its factor"""
    metals = start["metals"]

    def wire(kind, quantity, value):
        share = np.array(start["shares"][kind])
        table = start["layer_r"] if quantity == "R" else start["layer_c"]
        plain_mean = sum(share[index] * table[name] for index, name in enumerate(metals))
        scaled_mean = sum(share[index] * table[name] * factors.get((name, quantity), 1.0)
                          for index, name in enumerate(metals))
        return value * scaled_mean / plain_mean

    body = []
    for line in lines:
        if line.startswith("#"):
            continue
        match = layer_line.match(line)
        if match:
            name, resistance, capacitance = match.group(1), float(match.group(2)), float(match.group(3))
            line = (f"set_layer_rc -layer {name} -resistance {resistance * factors.get((name, 'R'), 1.0):.5E} "
                    f"-capacitance {capacitance * factors.get((name, 'C'), 1.0):.5E}")
        match = via_line.match(line)
        if match:
            name, resistance = match.group(1), float(match.group(2))
            line = f"set_layer_rc -via {name} -resistance {resistance * factors.get((name, 'R'), 1.0):.5E}"
        match = wire_line.match(line)
        if match:
            kind, resistance, capacitance = match.group(1), float(match.group(2)), float(match.group(3))
            line = (f"set_wire_rc -{kind} -resistance {wire(kind, 'R', resistance):.5E} "
                    f"-capacitance {wire(kind, 'C', capacitance):.5E}")
        body.append(line)
    while body and not body[0].strip():
        body.pop(0)
    return "\n".join(header + [""] + body) + "\n"


def trial_name(index, parameter):
    return f"{index:02d}_{parameter[0]}_{parameter[1]}.tcl"


def write_trials(options):
    lines, start = read_start(options)
    parameters = parameters_of(start)
    for folder in options.folder:
        trials = os.path.join(folder, "trials")
        os.makedirs(trials, exist_ok=True)
        for name in os.listdir(trials):
            os.remove(os.path.join(trials, name))
        with open(os.path.join(trials, "00_start.tcl"), "w") as script:
            script.write(render(lines, start, {}, ["# Trial layer RC: the per-net fit"]))
        for index, parameter in enumerate(parameters, start=1):
            with open(os.path.join(trials, trial_name(index, parameter)), "w") as script:
                script.write(render(lines, start, {parameter: 1.0 + step},
                                    [f"# Trial layer RC: {parameter[0]} {parameter[1]} times {1 + step}"]))
    print(f"rc-fit: {len(parameters) + 1} trial layer RC files for each of {len(options.folder)} fit blocks, "
          f"step {100 * step:.0f}%")


def delays_of(folder, name, pairs):
    records = paths.read_records(os.path.join(folder, name))
    delays = []
    for pair in pairs:
        where = f"{name} pair {pair['index']}"
        text = records.get(pair["index"], "").strip()
        if text in ("", "missing", "no path"):
            fail(f"{folder}/{where} has no path")
        checks = paths.load_json(text, where)
        if not checks:
            fail(f"{folder}/{where} has no path")
        delays.append(paths.launch_of(checks[0], where)["delay"] * 1e12)
    return np.array(delays)


def read_block(folder, parameters):
    pairs = paths.read_pairs(folder)
    extracted = delays_of(folder, "extracted.txt", pairs)
    trials = os.path.join(folder, "trials")
    start = delays_of(trials, "00_start.txt", pairs)
    columns = []
    for index, parameter in enumerate(parameters, start=1):
        name = trial_name(index, parameter).replace(".tcl", ".txt")
        columns.append((delays_of(trials, name, pairs) - start) / step)
    return {"folder": folder, "pairs": pairs, "extracted": extracted, "start": start,
            "slopes": np.array(columns).T}


def errors(block, factors):
    return (block["start"] + block["slopes"] @ (factors - 1.0)) / block["extracted"] - 1.0


def search(blocks, parameters, seed=1):
    """Fewest paths beyond the limit, then the smallest worst error"""
    start = np.concatenate([block["start"] for block in blocks])
    slopes = np.vstack([block["slopes"] for block in blocks])
    extracted = np.concatenate([block["extracted"] for block in blocks])

    def score(factors):
        error = np.abs((start + slopes @ (factors - 1.0)) / extracted - 1.0)
        beyond = error > limit
        return (int(beyond.sum()), float((error[beyond] - limit).sum()), float(error.max()))

    def descend(factors, objective):
        best = objective(factors)
        for size in (0.08, 0.04, 0.02, 0.01, 0.005, 0.002, 0.001):
            improved = True
            while improved:
                improved = False
                for index in range(len(factors)):
                    for sign in (1.0, -1.0):
                        trial = factors.copy()
                        trial[index] = min(1.0 + band, max(1.0 - band, trial[index] + sign * size))
                        value = objective(trial)
                        if value < best:
                            factors, best, improved = trial, value, True
        return factors

    def by_excess(factors):
        return score(factors)

    def by_worst(factors):
        value = score(factors)
        return (value[0], value[2])

    # Search from the per-net fit and from random points in the band
    generator = np.random.default_rng(seed)
    ones = np.ones(len(parameters))
    starts = [ones] + [generator.uniform(1.0 - band, 1.0 + band, len(parameters)) for _ in range(60)]
    best = None
    for factors in starts:
        factors = descend(descend(factors, by_excess), by_worst)
        if best is None or by_worst(factors) < by_worst(best):
            best = factors

    # Move back towards the per-net fit while the result stays within the tie
    count, _, worst = score(best)

    def by_nearness(factors):
        value = score(factors)
        return (max(0, value[0] - count), max(0.0, value[2] - worst - tie), float(((factors - 1.0) ** 2).sum()))

    near = min((descend(point, by_nearness) for point in (best, ones)), key=by_nearness)
    return best, near


def summary(block, factors):
    error = errors(block, factors)
    return (f"{int((np.abs(error) > limit).sum())} of {len(error)} beyond {100 * limit:.0f}% "
            f"({int((error < -limit).sum())} low, {int((error > limit).sum())} high), "
            f"mean {100 * error.mean():+.2f}%, from {100 * error.min():+.2f}% to {100 * error.max():+.2f}%")


def solve(options):
    lines, start = read_start(options)
    parameters = parameters_of(start)
    blocks = [read_block(folder, parameters) for folder in options.folder]
    report = []

    def note(text):
        print(f"rc-fit: {text}")
        report.append(text)

    ones = np.ones(len(parameters))
    best, factors = search(blocks, parameters)
    for block, name in zip(blocks, options.name):
        note(f"{name}, per-net fit: {summary(block, ones)}")
        note(f"{name}, least worst error (linear model): {summary(block, best)}")
        note(f"{name}, tuned, nearest the per-net fit within {100 * tie:.1f}% of that worst error "
             f"(linear model): {summary(block, factors)}")
    note("value  least-error factor  tuned factor  per-net fit  tuned")
    chosen = {}
    for parameter, factor, extreme in zip(parameters, factors, best):
        name, quantity = parameter
        if quantity == "C":
            base, unit = start["layer_c"][name], "fF/um"
        elif name in start["cuts"]:
            base, unit = start["via_r"][name], "ohm"
        else:
            base, unit = start["layer_r"][name], "ohm/um"
        chosen[parameter] = float(factor)
        note(f"{name} {quantity}  {extreme:18.3f}  {factor:12.3f}  {base:11.4f}  {base * factor:9.4f} {unit}")

    # Write the tuned file with the per-net fit's reasons
    today = datetime.date.today().isoformat()
    run = f" RCFIT_RUN={options.run}" if options.run else ""
    header = ["# Layer RC fitted against OpenRCX",
              f"# Generated by scripts/rcfit/fit.py and scripts/rcfit/tune.py through make rc-fit{run} on {today}. Do not edit."]
    header += [line for line in lines[2:] if line.startswith("#") and not line.startswith("# Units")]
    paths_used = " and ".join(f"{len(block['pairs'])} of {name}" for block, name in zip(blocks, options.name))
    reason = (f"The per-net values were then tuned on the delay of the worst setup paths ({paths_used}). "
              f"Each path was estimated with every value raised by {100 * step:.0f}% in turn. The values were "
              f"chosen within {100 * band:.0f}% of the per-net fit for the fewest paths beyond {100 * limit:.0f}% "
              f"of the extracted delay, then the smallest worst error, and among results within "
              f"{100 * tie:.1f}% of that worst error the one nearest the per-net fit. Wire over the macros and "
              f"wire over the rows share one value per layer.")
    header += ["# " + line for line in textwrap.wrap(reason, 77)]
    header += ["# Units are kohm and fF per um and kohm per via."]
    with open(options.output, "w") as script:
        script.write(render(lines, start, chosen, header))
    note(f"wrote {options.output}")
    with open(options.report, "w") as text:
        text.write("\n".join(report) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["trials", "solve"])
    parser.add_argument("--start", required=True)
    parser.add_argument("--values", required=True)
    parser.add_argument("--folder", action="append", required=True)
    parser.add_argument("--name", action="append", default=[])
    parser.add_argument("--run", default="")
    parser.add_argument("--output", default="")
    parser.add_argument("--report", default="")
    options = parser.parse_args()
    if options.step == "trials":
        write_trials(options)
        return
    if len(options.name) != len(options.folder):
        options.name = [os.path.basename(os.path.normpath(folder)) for folder in options.folder]
    if not options.output or not options.report:
        fail("solve needs --output and --report")
    solve(options)


if __name__ == "__main__":
    main()
