"""Layer RC fit against OpenRCX"""

import argparse
import datetime
import hashlib
import os
import re
import sys

import numpy as np

metals = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
cuts = ["V1", "V2", "V3", "V4", "V5", "V6"]
unused_metals = ["M8", "M9"]

# A layer needs this share of the routed length before its values are fitted
least_share = 0.002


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True)
    parser.add_argument("--platform-rc", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    for path in (options.platform_rc, options.routed):
        if not os.path.exists(path):
            fail(f"{path} is missing")
    nets = read_nets(options.nets)
    platform_layers, platform_vias, _ = read_platform(options.platform_rc)
    with open(options.routed, "rb") as database:
        routed_hash = hashlib.sha256(database.read()).hexdigest()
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

    lengths = np.array([[net[name] for name in metals] for net in used])
    via_counts = np.array([[net[name] for name in cuts] for net in used])
    resistance = np.array([net["resistance_ohm"] for net in used])
    capacitance = np.array([net["capacitance_ff"] for net in used])
    total_length = lengths.sum(axis=0)
    share = total_length / total_length.sum()
    fitted_metals = [name for name, part in zip(metals, share) if part >= least_share]
    kept_metals = [name for name in metals if name not in fitted_metals]
    for name, length, part in zip(metals, total_length, share):
        note(f"{name} routed length {length:.1f} um, {100 * part:.2f}% of the signal wire")
    for name, count in zip(cuts, via_counts.sum(axis=0)):
        note(f"{name} {int(count)} vias")
    if kept_metals:
        note(f"{', '.join(kept_metals)} below {100 * least_share:.1f}% of the length, "
             "so the platform's values are kept and their length is charged at them")

    # Fit resistance per layer and per via, then capacitance per layer
    columns = [metals.index(name) for name in fitted_metals]
    kept = [metals.index(name) for name in kept_metals]
    fixed_r = lengths[:, kept] @ np.array([1000.0 * platform_layers[name][0] for name in kept_metals])
    fixed_c = lengths[:, kept] @ np.array([platform_layers[name][1] for name in kept_metals])
    r_solution = nnls(np.hstack([lengths[:, columns], via_counts]), resistance - fixed_r)
    c_solution = nnls(lengths[:, columns], capacitance - fixed_c)
    layer_r = {name: 1000.0 * platform_layers[name][0] for name in metals}
    layer_c = {name: platform_layers[name][1] for name in metals}
    for index, name in enumerate(fitted_metals):
        layer_r[name] = r_solution[index]
        layer_c[name] = c_solution[index]
    via_r = {name: r_solution[len(fitted_metals) + index] for index, name in enumerate(cuts)}
    model_r = lengths @ np.array([layer_r[name] for name in metals]) + via_counts @ np.array([via_r[name] for name in cuts])
    model_c = lengths @ np.array([layer_c[name] for name in metals])
    note(summary("resistance", model_r, resistance))
    note(summary("capacitance", model_c, capacitance))

    note("layer  R fitted  R platform  C fitted  C platform  (ohm/um, fF/um)")
    for name in metals:
        note(f"{name:5s}  {layer_r[name]:8.2f}  {1000 * platform_layers[name][0]:10.2f}  "
             f"{layer_c[name]:8.4f}  {platform_layers[name][1]:10.4f}")
    note("via  R fitted  R platform  (ohm)")
    for name in cuts:
        note(f"{name:4s}  {via_r[name]:8.2f}  {1000 * platform_vias[name]:10.2f}")

    # Weight the layers by each net class's own use for the layer-free estimate
    def mean_rc(group):
        used_length = np.array([[net[name] for name in metals] for net in group]).sum(axis=0)
        if used_length.sum() <= 0:
            return None
        weight = used_length / used_length.sum()
        return (float(weight @ np.array([layer_r[name] for name in metals])),
                float(weight @ np.array([layer_c[name] for name in metals])))

    wire_rc = {"signal": mean_rc(used), "clock": mean_rc(clock)}
    if wire_rc["clock"] is None:
        note("no routed clock net, so the clock wire RC is the signal one")
        wire_rc["clock"] = wire_rc["signal"]
    for kind in ("signal", "clock"):
        note(f"{kind} wire {wire_rc[kind][0]:.2f} ohm/um, {wire_rc[kind][1]:.4f} fF/um")

    # Write the session's units, kohm and fF per um
    today = datetime.date.today().isoformat()
    run = f" of run {options.run}" if options.run else ""
    with open(options.output, "w") as script:
        script.write("# Layer RC fitted against OpenRCX\n")
        script.write(f"# Generated by make rc-fit{run} on {today} from {options.routed}\n")
        script.write(f"# (sha256 {routed_hash[:16]}), {len(used)} signal nets. Do not edit.\n")
        if kept_metals:
            script.write(f"# {', '.join(kept_metals)} and V7, V8 keep the platform's values, "
                         "the router leaves them nearly empty.\n")
        else:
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
            script.write(f"set_layer_rc -via {name} -resistance {via_r[name] / 1000:.5E}\n")
        for name in ("V7", "V8"):
            script.write(f"set_layer_rc -via {name} -resistance {platform_vias[name]:.5E}\n")
    note(f"wrote {options.output}")
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
