"""Writes the sign-off feed points of the supplies: both ends of every met5 strap."""
import re
import sys

# The chip joins the block's met5 straps at the west and east edges, so each strap is fed at
# its two ends and nowhere between.
NETS = ("VDD", "VSS")
STRIPE = re.compile(r"met5\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def main(def_path, toml_path):
    units = None
    net = None
    inside = False
    ends = {name: [] for name in NETS}
    with open(def_path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                match = STRIPE.search(line)
                if net in ends and match:
                    x0, y0, x1, y1 = match.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    if y0 == y1:
                        ends[net].append((int(x0) / units, int(y0) / units))
                        ends[net].append((int(x1) / units, int(y1) / units))

    if units is None or not all(ends.values()):
        sys.exit(f"{def_path}: no met5 straps found for {', '.join(n for n in NETS if not ends[n])}")

    with open(toml_path, "w") as out:
        out.write("# Written by scripts/power_sources.py from the final DEF.\n")
        out.write("[power.sources]\n")
        for name in NETS:
            points = ", ".join(f'["met5", {x:.3f}, {y:.3f}]' for x, y in sorted(set(ends[name])))
            out.write(f"{name} = [{points}]\n")
    print(f"{toml_path}: " + ", ".join(f"{name} {len(set(ends[name]))} feed points" for name in NETS))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
