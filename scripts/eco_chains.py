#!/usr/bin/env python3
"""Scan chain list of an ECO's database: the released list with the patch's register renames."""
import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="scan_chains.json of the released database")
    parser.add_argument("--patch", required=True, help="Tcl patch of scripts/eco_cones.py")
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
    Path(arguments.out).write_text(json.dumps(chains) + "\n")
    print(f"eco_chains: {found} registers renamed in {len(chains['chains'])} chains")


if __name__ == "__main__":
    main()
