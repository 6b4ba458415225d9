#!/usr/bin/env python3
# usage: clock_compare.py RELEASE_REPORT ECO_REPORT TOLERANCE_NS
# Sets the ECO's clock report beside the release's, domain by domain, and fails when a domain's
# earliest or latest sink, skew or mean moved by more than the tolerance, or the ECO's own report
# failed.
import re
import sys

ROW = re.compile(r"^(\w+)\s+(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(PASS|FAIL)\b")
MEAN = re.compile(r"^(\w+)\s+mean ([\d.]+) ns")


def read(path):
    domains = {}
    verdict = None
    with open(path) as report:
        for line in report:
            row = ROW.match(line)
            if row:
                name = row.group(1)
                domains.setdefault(name, {}).update(
                    earliest=float(row.group(5)), latest=float(row.group(6)),
                    skew=float(row.group(7)), verdict=row.group(8))
            mean = MEAN.match(line)
            if mean:
                domains.setdefault(mean.group(1), {})["mean"] = float(mean.group(2))
            if line.startswith("clock report:"):
                verdict = line.split(":", 1)[1].strip()
    if not domains or verdict is None:
        sys.exit(f"clock compare: {path} has no domain rows or no verdict")
    return domains, verdict


release, _ = read(sys.argv[1])
eco, eco_verdict = read(sys.argv[2])
tolerance = float(sys.argv[3])
failed = eco_verdict != "PASS"
print(f"{'domain':<12} {'figure':<9} {'release':>8} {'eco':>8} {'moved':>8}")
for name, figures in release.items():
    if name not in eco:
        print(f"{name:<12} missing from the ECO's report")
        failed = True
        continue
    for figure in ("earliest", "latest", "skew", "mean"):
        if figure not in figures or figure not in eco[name]:
            print(f"{name:<12} {figure:<9} not in both reports")
            failed = True
            continue
        moved = eco[name][figure] - figures[figure]
        mark = "" if abs(moved) <= tolerance + 1e-9 else "  MOVED"
        failed |= bool(mark)
        print(f"{name:<12} {figure:<9} {figures[figure]:8.3f} {eco[name][figure]:8.3f} {moved:+8.3f}{mark}")
print(f"ECO clock report: {eco_verdict}")
print(f"clock compare: {'FAIL' if failed else 'PASS'} (tolerance {tolerance:.3f} ns)")
sys.exit(1 if failed else 0)
