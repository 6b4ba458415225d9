#!/usr/bin/env python3
# usage: clock_compare.py [--new-sink PIN]... RELEASE_REPORT ECO_REPORT RELEASE_SINKS ECO_SINKS BRANCH_FILE TOLERANCE_NS
#
# The reports and sink listings are those of the clock report on the release's and the ECO's
# layouts. The branch file has one tab-separated key and value a line, each key exactly once:
#   branch_root  output pin of the tap cell; a sink whose driver chain holds it is a branch sink
#   old_parent   driver pin of the net that the branch was cut from
#   new_parent   driver pin of the net that the tap hangs on
#   gate         clock pin of the total gate
#   aim          insertion aimed at for the branch sinks, in ns
# Blank lines and lines starting with # are skipped. A sink that only the ECO's listing holds
# fails unless it is given with --new-sink.
import argparse
import re
import sys

ROW = re.compile(r"^(\w+)\s+(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(PASS|FAIL)\b")
MEAN = re.compile(r"^(\w+)\s+mean ([\d.]+) ns")
LIMITS = re.compile(r"limits: skew ([\d.]+) ns, insertion ([\d.]+) ns")
BRANCH_KEYS = ("branch_root", "old_parent", "new_parent", "gate", "aim")
# Written by the branch stage for the run record, not read here
RECORD_KEYS = ("branch_cell", "cut_net", "cut_length_um", "tap_net", "branch_net")
MEAN_LIMIT = 0.1
EPSILON = 1e-9


def fail(message):
    print(f"clock compare: FAIL: {message}")
    sys.exit(1)


def read_report(path):
    domains = {}
    limits = None
    verdict = None
    try:
        report = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with report:
        for line in report:
            found = LIMITS.search(line)
            if found:
                limits = float(found.group(1)), float(found.group(2))
            row = ROW.match(line)
            if row:
                domains.setdefault(row.group(1), {}).update(
                    clock=row.group(2), earliest=float(row.group(5)), latest=float(row.group(6)),
                    skew=float(row.group(7)), verdict=row.group(8))
            mean = MEAN.match(line)
            if mean:
                domains.setdefault(mean.group(1), {})["mean"] = float(mean.group(2))
            if line.startswith("clock report:"):
                verdict = line.split(":", 1)[1].strip()
    if not domains or limits is None or verdict is None:
        fail(f"{path} has no limits, domain rows or verdict")
    return domains, limits, verdict


def read_sinks(path):
    sinks = {}
    nodes = {}
    try:
        listing = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with listing:
        for number, line in enumerate(listing, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1 and fields[0] == "kind":
                continue
            if len(fields) != 5 or fields[0] not in ("sink", "node"):
                fail(f"{path} line {number} is not a sink or node line")
            kind, domain, pin, insertion, chain = fields
            entry = {"domain": domain, "insertion": float(insertion), "chain": chain.split()}
            (sinks if kind == "sink" else nodes)[pin] = entry
    if not sinks:
        fail(f"{path} lists no sinks")
    return sinks, nodes


def read_branch(path):
    branch = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) == 2 and fields[0] in RECORD_KEYS:
            continue
        if len(fields) != 2 or fields[0] not in BRANCH_KEYS or fields[0] in branch:
            fail(f"{path} line {number} is not one of {', '.join(BRANCH_KEYS)} with a value")
        branch[fields[0]] = fields[1].strip()
    missing = [key for key in BRANCH_KEYS if key not in branch]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    try:
        branch["aim"] = float(branch["aim"])
    except ValueError:
        fail(f"{path} gives no number as aim")
    return branch


def natural(pin):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", pin)]


def below(chain, parent):
    # The node under the parent, or the sink itself when the parent drives it
    position = chain.index(parent)
    return chain[position + 1] if position + 1 < len(chain) else None


parser = argparse.ArgumentParser()
parser.add_argument("release_report")
parser.add_argument("eco_report")
parser.add_argument("release_sinks")
parser.add_argument("eco_sinks")
parser.add_argument("branch_file")
parser.add_argument("tolerance", type=float)
parser.add_argument("--new-sink", action="append", default=[])
arguments = parser.parse_args()

release_domains, limits, release_verdict = read_report(arguments.release_report)
eco_domains, eco_limits, eco_verdict = read_report(arguments.eco_report)
release_sinks, release_nodes = read_sinks(arguments.release_sinks)
eco_sinks, eco_nodes = read_sinks(arguments.eco_sinks)
branch = read_branch(arguments.branch_file)
tolerance = arguments.tolerance
max_skew, max_insertion = eco_limits
aim = branch["aim"]
failures = []

print(f"Clock compare of the ECO with the release, sink by sink (tolerance {tolerance:.3f} ns, "
      f"skew {max_skew} ns, insertion {max_insertion} ns, aim {aim:.3f} ns)")
if limits != eco_limits:
    failures.append("limits differ between the reports")
    print(f"the release's report has the limits skew {limits[0]} ns, insertion {limits[1]} ns")

# DOMAINS
print()
print(f"{'domain':<12} {'figure':<9} {'release':>8} {'eco':>8} {'moved':>8}")
for name in list(release_domains) + [name for name in eco_domains if name not in release_domains]:
    if name not in release_domains or name not in eco_domains:
        print(f"{name:<12} in one report only")
        failures.append(f"domain {name} in one report only")
        continue
    for figure in ("earliest", "latest", "skew", "mean"):
        before = release_domains[name].get(figure)
        after = eco_domains[name].get(figure)
        if before is None or after is None:
            print(f"{name:<12} {figure:<9} not in both reports")
            failures.append(f"{name} {figure} missing")
            continue
        mark = ""
        if figure == "latest" and after > max_insertion + EPSILON:
            mark = "  over the insertion limit"
        if figure == "skew" and after > max_skew + EPSILON:
            mark = "  over the skew limit"
        if mark:
            failures.append(f"{name} {figure}{mark[1:]}")
        print(f"{name:<12} {figure:<9} {before:8.3f} {after:8.3f} {after - before:+8.3f}{mark}")

clocks = {}
for name, figures in eco_domains.items():
    clocks.setdefault(figures.get("clock"), []).append(name)
for clock, names in clocks.items():
    means = [eco_domains[name]["mean"] for name in names if "mean" in eco_domains[name]]
    if len(means) < 2:
        continue
    spread = max(means) - min(means)
    mark = "" if spread <= MEAN_LIMIT + EPSILON else "  too far apart"
    if mark:
        failures.append(f"{clock} means")
    listed = ", ".join(f"{name} {eco_domains[name]['mean']:.3f}" for name in names)
    print(f"{clock} register means: {listed}, {spread:.3f} ns apart (at most {MEAN_LIMIT:.3f}){mark}")

# BRANCH
root = branch["branch_root"]
branch_sinks = sorted((pin for pin, sink in eco_sinks.items() if root in sink["chain"]), key=natural)
gate_instance = branch["gate"].rsplit("/", 1)[0]
under_gate = {pin for pin, sink in release_sinks.items()
              if any(node.rsplit("/", 1)[0] == gate_instance for node in sink["chain"])}
print()
print(f"Branch below {root}: {len(branch_sinks)} sinks, {len(under_gate & set(branch_sinks))} of the "
      f"{len(under_gate)} that the gate drives in the release")
if not branch_sinks:
    failures.append(f"no sink below {root}")
print(f"{'pin':<48} {'release':>8} {'eco':>8} {'moved':>8}")
gate = branch["gate"]
if gate in release_nodes and gate in eco_nodes:
    before = release_nodes[gate]["insertion"]
    after = eco_nodes[gate]["insertion"]
    print(f"{gate:<48} {before:8.3f} {after:8.3f} {after - before:+8.3f}")
else:
    print(f"{gate:<48} not a tree pin of both listings")
    failures.append(f"gate {gate} missing")
latest_before = latest_after = None
over_limit = 0
for pin in branch_sinks:
    after = eco_sinks[pin]["insertion"]
    before = release_sinks[pin]["insertion"] if pin in release_sinks else None
    mark = ""
    if after > max_insertion + EPSILON:
        mark = "  over the insertion limit"
        over_limit += 1
    elif after > aim + EPSILON:
        mark = "  over the aim"
    latest_after = after if latest_after is None else max(latest_after, after)
    if before is None:
        print(f"{pin:<48} {'':>8} {after:8.3f} {'':>8}{mark}")
        continue
    latest_before = before if latest_before is None else max(latest_before, before)
    print(f"{pin:<48} {before:8.3f} {after:8.3f} {after - before:+8.3f}{mark}")
if over_limit:
    failures.append(f"{over_limit} branch sinks over {max_insertion} ns")
if latest_before is not None and latest_after is not None:
    print(f"latest branch sink: release {latest_before:.3f} ns, ECO {latest_after:.3f} ns")

# PARENTS
# A sink under both parents belongs to the one nearer to it.
groups = {"old_parent": {}, "new_parent": {}}
grouped = set(branch_sinks)
for pin, sink in eco_sinks.items():
    chain = sink["chain"]
    if pin in grouped or pin not in release_sinks:
        continue
    depths = {key: chain.index(branch[key]) for key in groups if branch[key] in chain}
    if not depths:
        continue
    key = max(depths, key=depths.get)
    child = below(chain, branch[key]) or pin
    groups[key].setdefault(child, []).append(eco_sinks[pin]["insertion"] - release_sinks[pin]["insertion"])
    grouped.add(pin)
# The new parent's load change moves each node on it by its own shift, which the sinks below
# follow; a sink that moves further than its node by more than the tolerance has moved on its own.
def node_shift(child):
    cell = child.rsplit("/", 1)[0]
    for pin, node in eco_nodes.items():
        if pin.rsplit("/", 1)[0] == cell and pin in release_nodes:
            return node["insertion"] - release_nodes[pin]["insertion"]
    return None


# A leaf that took a new register carries its load too, so its other sinks are held to the shift
# at the leaf driver's input in the same way.
leaves = {eco_sinks[pin]["chain"][-1] for pin in arguments.new_sink if pin in eco_sinks and eco_sinks[pin]["chain"]}
groups["new_sink_leaf"] = {}
for pin, sink in eco_sinks.items():
    if pin in grouped or pin not in release_sinks or not sink["chain"] or sink["chain"][-1] not in leaves:
        continue
    groups["new_sink_leaf"].setdefault(sink["chain"][-1], []).append(sink["insertion"] - release_sinks[pin]["insertion"])
    grouped.add(pin)
branch["new_sink_leaf"] = ", ".join(sorted(leaves)) or "none"


for key, title, rule in (("old_parent", "Old parent", "later by at most the tolerance"),
                         ("new_parent", "New parent", "within the tolerance of their node's shift"),
                         ("new_sink_leaf", "Leaf of a new register", "within the tolerance of their node's shift")):
    print()
    print(f"{title} {branch[key]}: sinks {rule} ({tolerance:.3f} ns)")
    if not groups[key]:
        print("no sinks")
        continue
    print(f"{'node below':<48} {'sinks':>6} {'node':>8} {'min':>8} {'max':>8}")
    for child, shifts in sorted(groups[key].items()):
        shift_at_node = node_shift(child)
        if key == "old_parent":
            bad = max(shifts) > tolerance + EPSILON
        elif shift_at_node is None:
            bad = max(abs(shift) for shift in shifts) > tolerance + EPSILON
        else:
            bad = max(abs(shift - shift_at_node) for shift in shifts) > tolerance + EPSILON
        mark = "  moved too far" if bad else ""
        if bad:
            failures.append(f"{title.lower()} {child}")
        node_text = "-" if shift_at_node is None else f"{shift_at_node:+.3f}"
        print(f"{child:<48} {len(shifts):6d} {node_text:>8} {min(shifts):+8.3f} {max(shifts):+8.3f}{mark}")

# OTHER SINKS
others = []
moved = []
for pin in sorted(set(release_sinks) & set(eco_sinks) - grouped):
    before = release_sinks[pin]
    after = eco_sinks[pin]
    shift = after["insertion"] - before["insertion"]
    others.append(shift)
    if abs(shift) > tolerance + EPSILON or before["domain"] != after["domain"]:
        moved.append((pin, before, after, shift))
print()
if others:
    print(f"Other sinks: {len(others)}, moved {min(others):+.3f} to {max(others):+.3f} ns, "
          f"{len(moved)} beyond {tolerance:.3f} ns or in another domain")
else:
    print("Other sinks: none")
for pin, before, after, shift in moved:
    driver = after["chain"][-1] if after["chain"] else ""
    print(f"  {pin:<46} {before['domain']:<11} {before['insertion']:8.3f} {after['insertion']:8.3f} {shift:+8.3f}  {driver}"
          + ("" if before["domain"] == after["domain"] else f"  now {after['domain']}"))
if moved:
    failures.append(f"{len(moved)} other sinks moved")

removed = sorted(set(release_sinks) - set(eco_sinks))
added = sorted(set(eco_sinks) - set(release_sinks))
print(f"sinks in the release only: {len(removed)}")
for pin in removed:
    print(f"  {pin}")
if removed:
    failures.append(f"{len(removed)} sinks removed")
print(f"sinks in the ECO only: {len(added)}")
for pin in added:
    allowed = pin in arguments.new_sink
    print(f"  {pin:<46} {eco_sinks[pin]['domain']:<11} {eco_sinks[pin]['insertion']:8.3f}"
          f"  {'new register' if allowed else 'not expected'}")
    if not allowed:
        failures.append(f"sink {pin} added")

print()
print(f"release clock report: {release_verdict}")
print(f"ECO clock report: {eco_verdict}")
if eco_verdict != "PASS":
    failures.append("ECO clock report")
if failures:
    print(f"clock compare: FAIL ({'; '.join(failures)})")
    sys.exit(1)
print(f"clock compare: PASS (tolerance {tolerance:.3f} ns)")
