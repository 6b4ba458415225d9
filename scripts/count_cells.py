#!/usr/bin/env python3
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: count_cells.py NETLIST REPORT")
    netlist, report = sys.argv[1:]
    cells = Counter()
    macros = Counter()
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match:
                continue
            master, name = match.groups()
            unit = name.lstrip("\\").split(".")[0] if "." in name else "(top level)"
            if master.startswith("sky130_sram_"):
                macros[unit] += 1
            else:
                cells[unit] += 1
    if not cells:
        sys.exit(f"count_cells.py: no standard cells found in {netlist}")

    groups = Counter()
    for unit, count in cells.items():
        groups[re.sub(r"\d+$", "", unit)] += count

    width = max(len(name) for name in list(cells) + list(groups)) + 2
    lines = [f"{'instance':<{width}}{'cells':>8}"]
    lines += [f"{unit:<{width}}{cells[unit]:>8}" for unit in sorted(cells)]
    lines += ["", f"{'unit':<{width}}{'cells':>8}"]
    lines += [f"{unit:<{width}}{count:>8}" for unit, count in groups.most_common()]
    lines += ["", f"{'standard cells':<{width}}{sum(cells.values()):>8}",
              f"{'macros':<{width}}{sum(macros.values()):>8}"]
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
