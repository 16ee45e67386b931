#!/usr/bin/env python3
"""Scan chains of a netlist level, traced from each scan_out back to its scan_in."""

import argparse
import json
import sys

import netlist


def is_spare(flop):
    return flop.split("/")[-1].lstrip("\\").startswith("spare")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--svh", help="write the chain lengths and inversions for the testbench")
    parser.add_argument("--json", help="write every chain with its flops and clocks")
    parser.add_argument("--spares", action="store_true",
                        help="release 1.2's grade: set apart the spare scan flops, which must be on no chain")
    parser.add_argument("files", nargs="+", help="netlists and cell models")
    arguments = parser.parse_args()

    try:
        designs = netlist.load(arguments.files, [arguments.top])
        blocks = {cell for cell, _, _ in designs[arguments.top].top.instances}
        modules = designs[arguments.top].modules
        for cell in blocks:
            if cell in modules and modules[cell].instances:
                designs[cell] = netlist.Design(modules, cell)
        traced = netlist.chains(designs, arguments.top)
        everything = netlist.scan_flops(designs, arguments.top)
    except (netlist.NetlistError, KeyError, ValueError, OSError) as error:
        print(f"scan chains: FAIL {error}")
        return 1

    on_chains = [flop for chain in traced for flop in chain.flops]
    spares = []
    if arguments.spares:
        spares = [flop for flop in everything if is_spare(flop)]
        everything = [flop for flop in everything if not is_spare(flop)]
        print(f"scan chains: {len(spares)} spare scan flops set apart, "
              f"{sum(1 for flop in on_chains if is_spare(flop))} of them on a chain")
    for chain in traced:
        clocks = sorted(set(chain.clocks))
        print(f"scan chains: {chain.name}: {chain.length} flops, {'inverting' if chain.invert else 'non-inverting'}, "
              f"clocks {' '.join(clocks)}")
    twice = len(on_chains) - len(set(on_chains))
    missing = len(set(everything) - set(on_chains))
    print(f"scan chains: {len(set(on_chains))} of {len(everything)} scan flops on a chain, {twice} twice")

    if arguments.svh:
        with open(arguments.svh, "w") as header:
            header.write("// written by checks/scan_chains.py from the netlist\n")
            header.write(f"localparam int CHAINS = {len(traced)};\n")
            header.write("localparam int CHAIN_LENGTH [CHAINS] = '{"
                         + ", ".join(str(chain.length) for chain in traced) + "};\n")
            header.write("localparam bit CHAIN_INVERT [CHAINS] = '{"
                         + ", ".join(f"1'b{chain.invert}" for chain in traced) + "};\n")
            header.write(f"localparam int LONGEST = {max(chain.length for chain in traced)};\n")
    if arguments.json:
        with open(arguments.json, "w") as record:
            json.dump({"top": arguments.top, "scan_flops": len(everything), "chains": [
                {"index": index, "length": chain.length, "invert": chain.invert,
                 "clocks": sorted(set(chain.clocks)), "flops": chain.flops, "flop_clocks": chain.clocks}
                for index, chain in enumerate(traced)]}, record, indent=1)

    spares_on_chains = len(set(spares) & set(on_chains))
    if twice or missing or spares_on_chains:
        spare_text = f", {spares_on_chains} spare flops on a chain" if arguments.spares else ""
        print(f"scan chains: FAIL {missing} scan flops on no chain, {twice} on a chain twice{spare_text}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
