"""Layer RC fit against OpenRCX"""

import argparse
import datetime
import hashlib
import json
import os
import re
import sys

import numpy as np

metals = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
cuts = ["V1", "V2", "V3", "V4", "V5", "V6"]
unused_metals = ["M8", "M9"]

# A layer needs this share of the routed length before its values are fitted
least_share = 0.002

# Extra weight of a net for every worst path that passes through it
path_weight = 1.0


def fail(message):
    print(f"rc-fit: FAIL {message}")
    sys.exit(1)


def read_nets(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    nets = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        wanted = metals + cuts + unused_metals + ["resistance_ohm", "capacitance_ff"]
        missing = [name for name in ["net", "type"] + wanted if name not in header]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            row = dict(zip(header, fields))
            try:
                values = {name: float(row[name]) for name in wanted}
            except ValueError:
                fail(f"{path} line {number} holds a value that is not a number")
            if row["type"] not in ("signal", "clock"):
                fail(f"{path} line {number} has net type {row['type']}")
            try:
                values["over_banks"] = float(row.get("M6_over_banks", "0"))
            except ValueError:
                fail(f"{path} line {number} holds a value that is not a number")
            values["net"] = row["net"]
            values["type"] = row["type"]
            nets.append(values)
    if not nets:
        fail(f"{path} holds no net")
    return nets


def read_platform(path):
    """Per-layer and via values of the platform's RC script, in kohm and fF per um"""
    layers = {}
    vias = {}
    wires = {}
    pattern = re.compile(r"^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?\s*$")
    wire_pattern = re.compile(r"^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$")
    with open(path) as script:
        for line in script:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            match = pattern.match(line)
            if match:
                kind, name, resistance, capacitance = match.groups()
                if kind == "layer":
                    layers[name] = (float(resistance), float(capacitance))
                else:
                    vias[name] = float(resistance)
                continue
            match = wire_pattern.match(line)
            if match:
                wires[match.group(1)] = (float(match.group(2)), float(match.group(3)))
                continue
            fail(f"{path}: cannot read '{line.strip()}'")
    for name in metals:
        if name not in layers:
            fail(f"{path} sets no RC for {name}")
    for name in cuts + ["V7", "V8"]:
        if name not in vias:
            fail(f"{path} sets no resistance for {name}")
    return layers, vias, wires


def plain(name):
    """Net name without SPEF or Verilog escapes, which the two sides apply differently"""
    return name.replace("\\", "")


def read_estimate(path, units):
    """Per-net total capacitance and sum of resistors of an estimate SPEF"""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    names = {}
    capacitance = {}
    resistance = {}
    scale = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                fields = line.split()
                scale[fields[0]] = float(fields[1]) * units[fields[0]][fields[2]]
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = plain(names.get(fields[1], fields[1]))
                capacitance[net] = float(fields[2]) * scale["*C_UNIT"]
                resistance[net] = 0.0
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                section = None
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit() and net is None:
                    names[fields[0]] = fields[1]
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    resistance[net] += float(fields[3]) * scale["*R_UNIT"]
    if "*C_UNIT" not in scale or "*R_UNIT" not in scale or not capacitance:
        fail(f"{path} is not an estimate SPEF")
    return capacitance, resistance


def read_lengths(folder, names):
    """Wire per metal and vias per cut of the global-route estimate, per net"""
    units = {"*C_UNIT": {"FF": 1.0, "PF": 1000.0}, "*R_UNIT": {"OHM": 0.001, "KOHM": 1.0}}
    lengths = {name: [0.0] * len(metals) for name in names}
    vias = {name: [0.0] * len(cuts) for name in names}
    for level, metal in enumerate(metals):
        capacitance, resistance = read_estimate(os.path.join(folder, f"{metal}.spef"), units)
        for name in names:
            key = plain(name)
            if key not in capacitance:
                fail(f"{metal}.spef has no net {name}")
            lengths[name][level] = capacitance[key]
            if level < len(cuts):
                vias[name][level] = resistance[key]
    return lengths, vias


def read_worst(path):
    """Number of worst paths through each net"""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as report:
        try:
            checks = json.load(report).get("checks")
        except json.JSONDecodeError as error:
            fail(f"{path} is not a timing report ({error})")
    if not checks:
        fail(f"{path} holds no path")
    count = {}
    for check in checks:
        for point in check.get("source_path", []):
            if "capacitance" in point and "net" in point:
                key = plain(point["net"])
                count[key] = count.get(key, 0) + 1
    return len(checks), count


def nnls(matrix, target):
    """Least squares with non-negative unknowns (Lawson and Hanson)"""
    scale = np.sqrt((matrix**2).sum(axis=0))
    scale[scale == 0] = 1.0
    a = matrix / scale
    columns = a.shape[1]
    x = np.zeros(columns)
    passive = np.zeros(columns, dtype=bool)
    tolerance = 1e-10 * max(1.0, np.abs(a.T @ target).max())
    for _ in range(30 * columns):
        gradient = a.T @ (target - a @ x)
        if passive.all() or gradient[~passive].max() <= tolerance:
            break
        candidate = np.where(~passive, gradient, -np.inf).argmax()
        passive[candidate] = True
        while True:
            z = np.zeros(columns)
            z[passive] = np.linalg.lstsq(a[:, passive], target, rcond=None)[0]
            if (z[passive] > 0).all():
                x = z
                break
            blocked = passive & (z <= 0)
            step = np.min(x[blocked] / (x[blocked] - z[blocked]))
            x = x + step * (z - x)
            passive &= x > tolerance
            x[~passive] = 0.0
    else:
        fail("the non-negative fit did not converge")
    return x / scale


def summary(name, model, measured):
    residual = model - measured
    relative = np.abs(residual) / np.maximum(measured, 1e-12)
    explained = 1.0 - (residual**2).sum() / ((measured - measured.mean()) ** 2).sum()
    return (f"{name}: R2 {explained:.4f}, total {model.sum() / measured.sum():.4f} of extracted, "
            f"per-net error median {100 * np.median(relative):.1f}%, 90th percentile {100 * np.percentile(relative, 90):.1f}%")


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def platform_relative(path, flow_home):
    """The platform file as the flow names it, below $FLOW_HOME"""
    if not flow_home:
        fail("FLOW_HOME is not set, so the platform file cannot be named")
    home = os.path.realpath(flow_home)
    real = os.path.realpath(path)
    if os.path.commonpath([home, real]) != home:
        fail(f"{path} does not lie below FLOW_HOME ({flow_home})")
    return "$FLOW_HOME/" + os.path.relpath(real, home)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True)
    parser.add_argument("--lengths", required=True)
    parser.add_argument("--platform-rc", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--grouted", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--block", default="")
    parser.add_argument("--banks", default="")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    options = parser.parse_args()

    for path in (options.platform_rc, options.routed, options.grouted):
        if not os.path.exists(path):
            fail(f"{path} is missing")
    if not options.block:
        fail("RCFIT_BLOCK must name the run that built the fitted block")
    platform_name = platform_relative(options.platform_rc, options.flow_home)
    nets = read_nets(options.nets)
    platform_layers, platform_vias, _ = read_platform(options.platform_rc)
    lines = []

    def note(text):
        print(f"rc-fit: {text}")
        lines.append(text)

    # Keep routed signal nets that stay on M1 to M7
    signal = [net for net in nets if net["type"] == "signal"]
    clock = [net for net in nets if net["type"] == "clock"]
    above = [net for net in signal if any(net[name] > 0 for name in unused_metals)]
    used = [net for net in signal if net not in above and sum(net[name] for name in metals) > 0
            and net["resistance_ohm"] > 0 and net["capacitance_ff"] > 0]
    note(f"{len(nets)} nets read, {len(signal)} signal and {len(clock)} clock")
    note(f"{len(used)} signal nets fitted, {len(above)} left out for wires on M8 or M9, "
         f"{len(signal) - len(used) - len(above)} left out without wire or parasitics")
    if len(used) < 100:
        fail(f"only {len(used)} signal nets to fit")

    # Read the global-route estimate's own wire for the same nets
    names = [net["net"] for net in used]
    estimate_lengths, estimate_vias = read_lengths(options.lengths, names)
    path_count, on_paths = read_worst(os.path.join(options.lengths, "worst.json"))
    weight = np.array([1.0 + path_weight * on_paths.get(plain(name), 0) for name in names])
    critical = np.array([plain(name) in on_paths for name in names])
    note(f"{path_count} worst paths of the path groups pass {int(critical.sum())} of the fitted nets, "
         f"which carry {100 * weight[critical].sum() / weight.sum():.1f}% of the capacitance fit's weight")

    # Report the nets with M6 over the set B macros
    # That wire extracts at about half the capacitance of M6 over the rows. The
    # nets stay in the fit, since leaving them out raised M6 and M7 and took
    # route-08 from 20 to 98 of 500 paths beyond 5%.
    over_banks = np.array([net["over_banks"] for net in used])
    crossing = over_banks > 0
    if options.banks:
        note(f"{int(crossing.sum())} fitted nets carry {over_banks.sum():.1f} um of M6 over {options.banks}")

    lengths = np.array([[net[name] for name in metals] for net in used])
    via_counts = np.array([[net[name] for name in cuts] for net in used])
    grouted_lengths = np.array([estimate_lengths[name] for name in names])
    grouted_vias = np.array([estimate_vias[name] for name in names])
    resistance = np.array([net["resistance_ohm"] for net in used])
    capacitance = np.array([net["capacitance_ff"] for net in used])
    total_length = lengths.sum(axis=0)
    total_grouted = grouted_lengths.sum(axis=0)
    share = total_length / total_length.sum()
    fitted_metals = [name for name, part in zip(metals, share) if part >= least_share]
    kept_metals = [name for name in metals if name not in fitted_metals]
    note("layer  routed um  global-route um  routed vias  global-route vias")
    for index, name in enumerate(metals):
        via_text = ""
        if index < len(cuts):
            via_text = f"  {cuts[index]} {int(via_counts[:, index].sum()):8d}  {grouted_vias[:, index].sum():8.0f}"
        note(f"{name:5s}  {total_length[index]:10.1f}  {total_grouted[index]:10.1f}{via_text}")
    if kept_metals:
        note(f"{', '.join(kept_metals)} below {100 * least_share:.1f}% of the routed length, "
             "so the platform's values are kept")

    # Fit resistance per layer and per via on the routed wire
    columns = [metals.index(name) for name in fitted_metals]
    kept = [metals.index(name) for name in kept_metals]
    fixed_r = lengths[:, kept] @ np.array([1000.0 * platform_layers[name][0] for name in kept_metals])
    r_solution = nnls(np.hstack([lengths[:, columns], via_counts]), resistance - fixed_r)
    layer_r = {name: 1000.0 * platform_layers[name][0] for name in metals}
    for index, name in enumerate(fitted_metals):
        layer_r[name] = r_solution[index]
    via_r = {name: r_solution[len(fitted_metals) + index] for index, name in enumerate(cuts)}
    model_r = lengths @ np.array([layer_r[name] for name in metals]) + via_counts @ np.array([via_r[name] for name in cuts])
    note(summary("resistance on the routed wire", model_r, resistance))

    # Fit each cut's resistance to the estimate's vias
    # The estimate places fewer vias than the router on V2 to V6 and about two
    # per pin on V1, so the routed value per via would leave its nets' via
    # resistance far off. Each cut is fitted on its own, as the weighted ratio
    # of the routed vias' resistance to the estimate's via count on the same
    # nets. A joint fit of all six cuts per net trades one cut against another
    # (V6 came out at 0 ohm on route-05).
    routed_via_r = via_counts * np.array([via_r[name] for name in cuts])
    estimate_via = (weight @ routed_via_r) / np.maximum(weight @ grouted_vias, 1e-12)
    estimate_via_r = {name: estimate_via[index] for index, name in enumerate(cuts)}
    note(summary("via resistance on the estimate's vias",
                 grouted_vias @ estimate_via, routed_via_r.sum(axis=1)))
    note("via  routed vias  estimate vias  R routed  R on the estimate's vias  R platform  (ohm)")
    for index, name in enumerate(cuts):
        note(f"{name:4s}  {int(via_counts[:, index].sum()):11d}  {grouted_vias[:, index].sum():13.0f}  "
             f"{via_r[name]:8.2f}  {estimate_via_r[name]:24.2f}  {1000 * platform_vias[name]:10.2f}")

    # Fit capacitance per layer on the global-route wire, weighting the worst paths' nets
    # The estimate draws every wire from gcell centre to gcell centre and joins
    # each pin to its gcell centre, so its length per layer is not the routed
    # one. Fitting against its own length charges the extracted capacitance to
    # the wire that the estimate will see.
    def fit_capacitance(geometry, weights):
        fixed = geometry[:, kept] @ np.array([platform_layers[name][1] for name in kept_metals])
        root = np.sqrt(weights)
        solution = nnls(geometry[:, columns] * root[:, None], (capacitance - fixed) * root)
        values = {name: platform_layers[name][1] for name in metals}
        for index, name in enumerate(fitted_metals):
            values[name] = solution[index]
        return values

    def model_of(geometry, values):
        return geometry @ np.array([values[name] for name in metals])

    layer_c = fit_capacitance(grouted_lengths, weight)
    routed_c = fit_capacitance(lengths, np.ones(len(used)))
    platform_c = {name: platform_layers[name][1] for name in metals}
    for label, values in (("fitted", layer_c), ("routed-wire fit", routed_c), ("platform", platform_c)):
        model = model_of(grouted_lengths, values)
        note(summary(f"capacitance on the global-route wire, {label}", model, capacitance))
        note(summary(f"  the same on the worst paths' nets", model[critical], capacitance[critical]))
        if crossing.any():
            note(summary(f"  the same on the nets with M6 over the banks", model[crossing], capacitance[crossing]))

    note("layer  R fitted  R platform  C fitted  C routed-wire fit  C platform  (ohm/um, fF/um)")
    for name in metals:
        note(f"{name:5s}  {layer_r[name]:8.2f}  {1000 * platform_layers[name][0]:10.2f}  "
             f"{layer_c[name]:8.4f}  {routed_c[name]:17.4f}  {platform_layers[name][1]:10.4f}")

    # Weight the layers by each net class's own use for the layer-free estimate
    def mean_rc(group):
        used_length = np.array([[net[name] for name in metals] for net in group]).sum(axis=0)
        if used_length.sum() <= 0:
            return None
        share = used_length / used_length.sum()
        return (float(share @ np.array([layer_r[name] for name in metals])),
                float(share @ np.array([layer_c[name] for name in metals])))

    wire_rc = {"signal": mean_rc(used), "clock": mean_rc(clock)}
    if wire_rc["clock"] is None:
        note("no routed clock net, so the clock wire RC is the signal one")
        wire_rc["clock"] = wire_rc["signal"]
    for kind in ("signal", "clock"):
        note(f"{kind} wire {wire_rc[kind][0]:.2f} ohm/um, {wire_rc[kind][1]:.4f} fF/um")

    # Write the session's units, kohm and fF per um
    # The header names the block by its run and its databases' hashes, never by
    # a folder of this machine.
    today = datetime.date.today().isoformat()
    command = "make rc-fit" + (f" RCFIT_RUN={options.run}" if options.run else "") + f" RCFIT_BLOCK={options.block}"
    with open(options.output, "w") as script:
        script.write("# Layer RC fitted against OpenRCX\n")
        script.write(f"# Generated by scripts/rcfit/fit.py through {command} on {today}. Do not edit.\n")
        script.write(f"# Fitted on {options.block}, whose databases have these sha256 sums:\n")
        script.write(f"#   routed        {sha256_of(options.routed)}\n")
        script.write(f"#   global-routed {sha256_of(options.grouted)}\n")
        script.write(f"# Resistance is fitted on the routed wire of {len(used)} signal nets. Capacitance is\n")
        script.write("# fitted on the same nets' global-route wire, with extra weight on the nets of\n")
        script.write(f"# the worst setup paths of each path group ({path_count} paths).\n")
        script.write("# Via resistance is fitted per cut so that the estimate's vias carry the\n")
        script.write("# resistance of the same nets' routed vias, because the estimate places fewer\n")
        script.write("# vias than the router on V2 to V6 and more on V1. Routed and estimated vias:\n")
        for index, name in enumerate(cuts):
            script.write(f"#   {name} {int(via_counts[:, index].sum()):7d} {grouted_vias[:, index].sum():7.0f}, "
                         f"{via_r[name]:.2f} ohm routed, {estimate_via_r[name]:.2f} ohm in the estimate\n")
        for name in kept_metals:
            index = metals.index(name)
            script.write(f"# {name} has {total_length[index]:.1f} um of routed signal wire and the global-route estimate\n")
            script.write(f"# charges {total_grouted[index]:.1f} um to it, so it keeps the values of\n")
            script.write(f"# {platform_name}.\n")
        if crossing.any():
            script.write(f"# {int(crossing.sum())} of the nets carry {over_banks.sum():.0f} um of M6 over the set B macros, where\n")
            script.write("# the extracted capacitance is about half the value fitted for M6.\n")
        script.write("# V7 and V8 keep the platform's values, signal routing stops at M7.\n")
        script.write("# Units are kohm and fF per um and kohm per via.\n\n")
        for name in metals:
            script.write(f"set_layer_rc -layer {name} -resistance {layer_r[name] / 1000:.5E} "
                         f"-capacitance {max(layer_c[name], 1e-10):.5E}\n")
        for kind in ("signal", "clock"):
            script.write(f"set_wire_rc -{kind} -resistance {wire_rc[kind][0] / 1000:.5E} "
                         f"-capacitance {wire_rc[kind][1]:.5E}\n")
        script.write("\n")
        for name in cuts:
            script.write(f"set_layer_rc -via {name} -resistance {estimate_via_r[name] / 1000:.5E}\n")
        for name in ("V7", "V8"):
            script.write(f"set_layer_rc -via {name} -resistance {platform_vias[name]:.5E}\n")
    note(f"wrote {options.output}")
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
