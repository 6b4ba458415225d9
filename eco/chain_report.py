#!/usr/bin/env python3
# usage: chain_report.py RELEASE_CHAINS MIRROR_REPORT
# Writes the ECO's chain report: each flop that the ECO adds follows the neighbour that the
# netlist mirror chained it behind, and each flop that it removes leaves its chain.
import sys

chains = {}
header = []
with open(sys.argv[1]) as report:
    for line in report:
        fields = line.split()
        if line.startswith("#") or len(fields) < 4:
            header.append(line.rstrip("\n"))
            continue
        chains.setdefault(fields[0], []).append([fields[2], fields[3]])

with open(sys.argv[2]) as mirror:
    changes = [line.rstrip("\n").split("\t") for line in mirror if line.strip()]
for change in changes:
    name = change[1]
    if change[0] == "removed":
        for flops in chains.values():
            flops[:] = [flop for flop in flops if flop[1] != name]
    elif change[0] == "added":
        neighbour = change[3].split(" ", 1)[1]
        placed = False
        for flops in chains.values():
            for position, (domain, flop) in enumerate(flops):
                if flop == neighbour:
                    flops.insert(position + 1, [domain, name])
                    placed = True
                    break
            if placed:
                break
        if not placed:
            sys.exit(f"chain report: neighbour {neighbour} of {name} is on no chain")

for line in header:
    print(line)
for chain in sorted(chains, key=int):
    for position, (domain, flop) in enumerate(chains[chain]):
        print(chain, position, domain, flop)
