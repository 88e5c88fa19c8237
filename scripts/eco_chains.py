#!/usr/bin/env python3
"""Scan chain list of an ECO's database: the released list with the patch's register renames and added registers."""
import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="scan_chains.json of the released database")
    parser.add_argument("--patch", required=True, help="Tcl patch of scripts/eco_cones.py")
    parser.add_argument("--inserted", help="chain, predecessor and added register a line, from flow/eco_scan.tcl")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.patch).read_text()
    block = re.search(r"set eco_renames \{\n((?:  .*\n)*)\}\n", text)
    if block is None:
        sys.exit(f"eco_chains: no eco_renames list in {arguments.patch}")
    renames = dict(re.findall(r"^  \{\{(\S+)\} \{(\S+)\}\}$", block.group(1), re.M))
    if len(renames) != len([line for line in block.group(1).splitlines() if line.strip()]):
        sys.exit(f"eco_chains: unparsed line in the eco_renames list of {arguments.patch}")

    chains = json.loads(Path(arguments.chains).read_text())
    found = 0
    for chain in chains["chains"]:
        for index, flop in enumerate(chain["flops"]):
            if flop in renames:
                chain["flops"][index] = renames[flop]
                found += 1
    if found != len(renames):
        sys.exit(f"eco_chains: {len(renames) - found} renamed registers are in no chain")

    # Each added register follows its predecessor, in the order of the file
    inserted = 0
    lines = Path(arguments.inserted).read_text().splitlines() if arguments.inserted else []
    for line in lines:
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            sys.exit(f"eco_chains: unparsed line in {arguments.inserted}: {line}")
        index, predecessor, register = int(fields[0]), fields[1], fields[2]
        chain = next((c for c in chains["chains"] if c["index"] == index), None)
        if chain is None or predecessor not in chain["flops"]:
            sys.exit(f"eco_chains: {predecessor} is not in chain {index}")
        position = chain["flops"].index(predecessor)
        if position == len(chain["flops"]) - 1:
            sys.exit(f"eco_chains: {predecessor} ends chain {index}, so nothing can follow it")
        chain["flops"].insert(position + 1, register)
        inserted += 1
    Path(arguments.out).write_text(json.dumps(chains) + "\n")
    print(f"eco_chains: {found} registers renamed in {len(chains['chains'])} chains")
    if arguments.inserted:
        print(f"eco_chains: {inserted} added registers stitched")


if __name__ == "__main__":
    main()
