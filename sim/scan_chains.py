#!/usr/bin/env python3
# Scan chain trace against the chain file

import argparse
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError, kit_model_dir, kit_name, read_kit_models


def plain(name):
    # OpenDB writes brackets in instance names as \[ and \]
    return re.sub(r"\\(.)", r"\1", name)


def trace(netlist, drivers, scan_out):
    """Follow a chain back from its scan_out port to a port input."""
    net = scan_out
    cells, inversions, gates, seen = [], 0, 0, set()
    while net not in netlist.inputs:
        driver = drivers.get(net)
        if driver is None:
            return None, cells, inversions, gates, f"net {net} has no driver"
        if driver[0] == "assign":
            if driver[1] is None:
                return None, cells, inversions, gates, f"net {net} is tied to a constant"
            net = driver[1]
            continue
        instance, pin = driver
        if instance in seen:
            return None, cells, inversions, gates, f"the chain loops at {instance}"
        seen.add(instance)
        cell = kit_name(netlist.instances[instance][0])
        if cell.startswith("SDFH"):
            cells.append(instance)
            inversions += 1
            data_pin = "SI"
        elif cell.startswith(("DLL", "DHL")):
            cells.append(instance)
            data_pin = "D"
        elif cell.startswith(("BUF", "HB")):
            gates += 1
            data_pin = "A"
        elif cell.startswith(("INV", "CKINV")):
            gates += 1
            inversions += 1
            data_pin = "A"
        else:
            return None, cells, inversions, gates, f"net {net} is driven by {instance} ({cell}), not by a scan path cell"
        source = netlist.pin_net(instance, data_pin)
        if source is None:
            return None, cells, inversions, gates, f"{data_pin} of {instance} is tied to a constant"
        net = source
    cells.reverse()
    return net, cells, inversions, gates, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("plusargs", help="file to write the simulation's chain arguments to")
    args = parser.parse_args()

    # Read the chain file and the netlist
    try:
        if not os.path.isfile(args.chains):
            raise NetlistError(f"chain file {args.chains} does not exist")
        chains = json.load(open(args.chains))["chains"]
        models = read_kit_models(kit_model_dir())
        netlist = Netlist(args.netlist)
        drivers = netlist.drivers(models)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"scan_chains: FAIL {error}")
        return 1
    print(f"scan_chains: {args.netlist} has {len(netlist.instances)} instances, {args.chains} has {len(chains)} chains")

    # Write the chain file's lengths and parities for the simulation
    with open(args.plusargs, "w") as out:
        out.write(f"+chains={len(chains)}\n")
        for index, chain in enumerate(chains):
            out.write(f"+length{index}={chain['length']}\n+inversions{index}={chain['inversions']}\n")

    # Trace every chain and compare it with the chain file
    failures = 0
    on_chain = set()
    for index, chain in enumerate(chains):
        expected = [plain(name) for name in chain["cells"]]
        start, cells, inversions, gates, problem = trace(netlist, drivers, chain["scan_out"])
        flops = [name for name in cells if kit_name(netlist.instances[name][0]).startswith("SDFH")]
        on_chain.update(flops)
        errors = []
        if problem:
            errors.append(f"{problem}, {len(flops)} flip-flops traced back from {chain['scan_out']}")
        else:
            if start != chain["scan_in"]:
                errors.append(f"starts at {start}, not {chain['scan_in']}")
            if len(flops) != chain["length"]:
                errors.append(f"{len(flops)} flip-flops in the netlist, {chain['length']} in the chain file")
            if inversions % 2 != chain["inversions"] % 2:
                errors.append(f"{inversions} inversions in the netlist, {chain['inversions']} in the chain file")
            if cells != expected:
                position = next((i for i, (a, b) in enumerate(zip(cells, expected)) if a != b),
                                min(len(cells), len(expected)))
                found = cells[position] if position < len(cells) else "the end"
                wanted = expected[position] if position < len(expected) else "the end"
                errors.append(f"cell {position} is {found}, the chain file has {wanted}")
        if errors:
            failures += 1
            print(f"scan_chains: FAIL chain {index}: " + "; ".join(errors))
        else:
            latches = len(cells) - len(flops)
            print(f"scan_chains: chain {index} {start} to {chain['scan_out']}: {len(flops)} flip-flops, "
                  f"{latches} lock-up latch{'' if latches == 1 else 'es'}, {gates} buffers and inverters, "
                  f"{inversions} inversions, as in the chain file")

    # Look for scan flip-flops left off every chain
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if kit_name(cell).startswith("SDFH")}
    left = sorted(scan_flops - on_chain)
    if left:
        failures += 1
        print(f"scan_chains: FAIL {len(left)} of {len(scan_flops)} scan flip-flops are on no chain, "
              f"for example {left[0]}")
    else:
        print(f"scan_chains: all {len(scan_flops)} scan flip-flops are on a chain")

    print(f"scan_chains: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
