#!/usr/bin/env python3
"""Length and polarity of each scan chain of a netlist, as parameters for
the shift testbench."""
import argparse
import re
import sys

from layout_reader import LayoutError, read_lef
from netlist_reader import NetlistError, read_netlist

REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7")


class ChainError(Exception):
    pass


def trace_chains(instances, lef, count):
    """Flops of each chain in shift order, from scan_in, and the inverters
    passed on the way to scan_out."""
    loads = {}
    for name, (master, pins) in instances.items():
        if master not in lef:
            raise ChainError(f"{name}: master {master} is in no LEF")
        for pin, net in pins.items():
            if lef[master]["pins"].get(pin, {}).get("direction") == "INPUT":
                loads.setdefault(net, []).append((name, pin))

    def next_stages(net):
        """Scan inputs and scan_out ports behind a net, through repeaters,
        with the number of inverters passed."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inversions = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if re.fullmatch(r"scan_out\[\d+\]", current):
                found.append(("port", current, inversions))
            for name, pin in loads.get(current, []):
                master = instances[name][0]
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", name, inversions))
                elif REPEATER.match(master) and pin == "A":
                    queue.append((instances[name][1]["Y"], inversions + master.startswith(("INV", "CKINV"))))
        return found

    chains = []
    on_chain = set()
    for chain in range(count):
        net = f"scan_in[{chain}]"
        flops = []
        inverters = 0
        while True:
            stages = next_stages(net)
            if len(stages) != 1:
                raise ChainError(f"chain {chain} has {len(stages)} next stages after {len(flops)} flops: {stages[:3]}")
            kind, name, inversions = stages[0]
            inverters += inversions
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise ChainError(f"chain {chain} ends at {name}")
                break
            if name in on_chain:
                raise ChainError(f"chain {chain} meets {name} a second time")
            on_chain.add(name)
            flops.append(name)
            net = instances[name][1].get("QN")
            if net is None:
                raise ChainError(f"{name} has no QN output")
        chains.append((flops, inverters))

    scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    if scan_flops - on_chain:
        raise ChainError(f"{len(scan_flops - on_chain)} scan flops on no chain, such as {sorted(scan_flops - on_chain)[0]}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        lef = read_lef(arguments.lef)
        module, ports, instances = read_netlist(arguments.netlist)
    except (OSError, LayoutError, NetlistError) as error:
        print(f"ERROR {error}")
        return 2

    try:
        chains = trace_chains(instances, lef, arguments.chains)
    except ChainError as error:
        print(f"ERROR {error}")
        return 2

    lengths = []
    parities = []
    for chain, (flops, inverters) in enumerate(chains):
        lengths.append(len(flops))
        # SDFH flops have only QN, so each one inverts
        parities.append((len(flops) + inverters) % 2)
        print(f"chain {chain}: {len(flops)} flops, {inverters} inverters, {'inverts' if parities[-1] else 'keeps'} the data")

    with open(arguments.output, "w") as stream:
        stream.write(f"// Scan chains of {arguments.netlist}, written by scripts/scan_chains.py\n")
        stream.write(f"localparam int CHAINS = {arguments.chains};\n")
        stream.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n")
        stream.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(str(parity) for parity in parities)}}};\n")
    print(f"{sum(lengths)} scan flops on {arguments.chains} chains, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
