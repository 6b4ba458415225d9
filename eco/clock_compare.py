#!/usr/bin/env python3
# usage: clock_compare.py [--new-sink PIN]... [--tolerance NS] [--moved FILE]
#          [--wiring RELEASE_SHAPES BRANCH_SHAPES ECO_SHAPES BRANCH_RECORD ECO_RECORD]
#          RELEASE_REPORT BRANCH_REPORT ECO_REPORT BRANCH_FILE
#
# Each report is a clock report (.rpt) with its sink listing (.sinks) and extracted parasitics
# (.spef) beside it: release 1.1, release 1.1 with only the branch stage applied, and the ECO
# before fill. The branch file has one tab-separated key and value a line, each key exactly once:
#   branch_root  output pin of the tap cell; a sink whose driver chain holds it is a branch sink
#   old_parent   driver pin of the net that the branch was cut from
#   new_parent   driver pin of the net that the tap hangs on
#   gate         clock pin of the total gate
#   aim          insertion aimed at for the branch sinks, in ns
#   cut_net, tap_net, branch_net  the nets that the branch stage cut, tapped and made
# Blank lines and lines starting with # are skipped. A sink that only the ECO's listing holds
# fails unless it is given with --new-sink.
import argparse
import collections
import os
import re
import sys

import clock_wiring

ROW = re.compile(r"^(\w+)\s+(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(PASS|FAIL)\b")
MEAN = re.compile(r"^(\w+)\s+mean ([\d.]+) ns")
LIMITS = re.compile(r"limits: skew ([\d.]+) ns, insertion ([\d.]+) ns")
BRANCH_KEYS = ("branch_root", "old_parent", "new_parent", "gate", "aim", "cut_net", "tap_net", "branch_net")
# Written by the branch stage for the run record, not read here
RECORD_KEYS = ("branch_cell", "cut_length_um", "tap_site")
MEAN_LIMIT = 0.1
# A detector limit for an ECO net laid along a clock wire, set above the 7 to 13 ps that r14's
# routings gave outside the branch. It is not a timing margin: sign-off times every shift on the
# extracted layout, and the moved sinks' timing step times both sides of each moved sink.
DETECTOR_LIMIT = 0.015
# Smallest change of a clock path's extracted capacitance that explains a coupling shift, at the
# extractor's own coupling threshold
CAP_STEP_FF = 0.1
# Moved sinks for the timing step
MOVED_LIMIT = 0.001
EPSILON = 1e-9
AGGRESSORS_LISTED = 8


def fail(message):
    print(f"clock compare: FAIL: {message}")
    sys.exit(1)


def sibling(report, extension):
    return os.path.splitext(report)[0] + extension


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


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Parasitics:
    """Total capacitance of every net, the net on each instance pin, and the coupling of the nets
    on the given pins to every other net, all in fF, from a SPEF with a name map."""

    def __init__(self, path, pins):
        self.total = {}
        self.pin_net = {}
        self.coupling = {}
        names = {}
        raw_pins = {}
        raw_coupling = {}
        scale = 1000.0
        section = None
        net = None
        keep = False
        try:
            spef = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        with spef:
            for line in spef:
                if line.startswith("*"):
                    word = line.split(None, 1)[0]
                    if word == "*D_NET":
                        _, key, total = line.split()[:3]
                        net = unescape(names.get(key, key))
                        self.total[net] = float(total) * scale
                        section = None
                        keep = False
                        continue
                    if word in ("*CONN", "*CAP", "*RES", "*END", "*NAME_MAP", "*PORTS", "*INDUCT"):
                        section = word
                        if word == "*CAP" and keep:
                            raw_coupling[net] = []
                        continue
                    if word == "*C_UNIT":
                        value, unit = line.split()[1:3]
                        scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
                        continue
                    if section == "*NAME_MAP":
                        key, name = line.split(None, 1)
                        names[key] = name.strip()
                        continue
                    if section == "*CONN" and word in ("*I", "*P"):
                        node = line.split()[1]
                        raw_pins[node] = net
                        if word == "*I":
                            instance, pin = node.rsplit(":", 1)
                            name = f"{unescape(names.get(instance, instance))}/{pin}"
                            self.pin_net[name] = net
                            if name in pins:
                                keep = True
                        continue
                    continue
                if section == "*CAP" and keep:
                    fields = line.split()
                    if len(fields) == 4:
                        raw_coupling[net].append((fields[2], float(fields[3]) * scale))
        if not self.total:
            fail(f"{path} holds no nets")

        # Nodes of another net: its own internal nodes, its instance pins or a port
        by_key = {}
        for key, name in names.items():
            by_key[key] = unescape(name)
        for net, pairs in raw_coupling.items():
            couplings = collections.Counter()
            for node, value in pairs:
                if node in raw_pins:
                    other = raw_pins[node]
                elif ":" in node:
                    other = by_key.get(node.rsplit(":", 1)[0], unescape(node.rsplit(":", 1)[0]))
                else:
                    other = by_key.get(node, unescape(node))
                couplings[other] += value
            self.coupling[net] = couplings


def clock_path(parasitics, pin, chain):
    # The nets that each driver of the chain drives, and the net on the sink's own pin
    nets = []
    for driver in chain + [pin]:
        net = parasitics.pin_net.get(driver)
        if net is not None and net not in nets:
            nets.append(net)
    return nets


def natural(pin):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", pin)]


def below(chain, parent):
    # The node under the parent, or the sink itself when the parent drives it
    position = chain.index(parent)
    return chain[position + 1] if position + 1 < len(chain) else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release_report")
    parser.add_argument("branch_report")
    parser.add_argument("eco_report")
    parser.add_argument("branch_file")
    parser.add_argument("--tolerance", type=float, default=0.005)
    parser.add_argument("--new-sink", action="append", default=[])
    parser.add_argument("--moved")
    parser.add_argument("--wiring", nargs=5, metavar=("RELEASE_SHAPES", "BRANCH_SHAPES", "ECO_SHAPES",
                                                      "BRANCH_RECORD", "ECO_RECORD"))
    arguments = parser.parse_args()

    release_domains, limits, release_verdict = read_report(arguments.release_report)
    branch_domains, branch_limits, branch_verdict = read_report(arguments.branch_report)
    eco_domains, eco_limits, eco_verdict = read_report(arguments.eco_report)
    release_sinks, release_nodes = read_sinks(sibling(arguments.release_report, ".sinks"))
    branch_sinks, branch_nodes = read_sinks(sibling(arguments.branch_report, ".sinks"))
    eco_sinks, eco_nodes = read_sinks(sibling(arguments.eco_report, ".sinks"))
    branch = read_branch(arguments.branch_file)
    tolerance = arguments.tolerance
    max_skew, max_insertion = eco_limits
    aim = branch["aim"]
    failures = []

    print(f"Clock compare of the ECO with the release and the branch-only layout, sink by sink "
          f"(tolerance {tolerance:.3f} ns, detector limit {DETECTOR_LIMIT:.3f} ns, capacitance step "
          f"{CAP_STEP_FF:.1f} fF, skew {max_skew} ns, insertion {max_insertion} ns, aim {aim:.3f} ns)")
    if limits != eco_limits or branch_limits != eco_limits:
        failures.append("limits differ between the reports")
        print(f"limits (skew, insertion): release {limits}, branch-only {branch_limits}, ECO {eco_limits}")

    # DOMAINS
    print()
    print(f"{'domain':<12} {'figure':<9} {'release':>8} {'branch':>8} {'eco':>8} {'moved':>8}")
    for name in list(release_domains) + [name for name in eco_domains if name not in release_domains]:
        if name not in release_domains or name not in eco_domains or name not in branch_domains:
            print(f"{name:<12} not in every report")
            failures.append(f"domain {name} not in every report")
            continue
        for figure in ("earliest", "latest", "skew", "mean"):
            before = release_domains[name].get(figure)
            middle = branch_domains[name].get(figure)
            after = eco_domains[name].get(figure)
            if before is None or after is None or middle is None:
                print(f"{name:<12} {figure:<9} not in every report")
                failures.append(f"{name} {figure} missing")
                continue
            mark = ""
            if figure == "latest" and after > max_insertion + EPSILON:
                mark = "  over the insertion limit"
            if figure == "skew" and after > max_skew + EPSILON:
                mark = "  over the skew limit"
            if mark:
                failures.append(f"{name} {figure}{mark[1:]}")
            print(f"{name:<12} {figure:<9} {before:8.3f} {middle:8.3f} {after:8.3f} {after - before:+8.3f}{mark}")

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

    # CLASSES
    # A sink's class comes from its driver chain in the ECO. A sink under both parents belongs to
    # the one nearer to it.
    root = branch["branch_root"]
    new_leaves = {eco_sinks[pin]["chain"][-1] for pin in arguments.new_sink
                  if pin in eco_sinks and eco_sinks[pin]["chain"]}
    classes = {}
    children = {}
    for pin, sink in eco_sinks.items():
        chain = sink["chain"]
        if root in chain:
            classes[pin] = "branch"
            continue
        depths = {key: chain.index(branch[key]) for key in ("old_parent", "new_parent") if branch[key] in chain}
        if depths:
            key = max(depths, key=depths.get)
            classes[pin] = key
            children[pin] = below(chain, branch[key]) or pin
        elif chain and chain[-1] in new_leaves:
            classes[pin] = "new_sink_leaf"
            children[pin] = chain[-1]
        else:
            classes[pin] = "other"
    common = sorted(set(release_sinks) & set(branch_sinks) & set(eco_sinks), key=natural)

    # CAPACITANCE OF THE CLOCK PATHS
    chains = [release_sinks, branch_sinks, eco_sinks]
    wanted = {pin for listing in chains for pin in listing}
    wanted |= {driver for listing in chains for sink in listing.values() for driver in sink["chain"]}
    parasitics = {
        "release": Parasitics(sibling(arguments.release_report, ".spef"), wanted),
        "branch": Parasitics(sibling(arguments.branch_report, ".spef"), wanted),
        "eco": Parasitics(sibling(arguments.eco_report, ".spef"), wanted),
    }
    path_cache = {}

    def path_nets(pin, sink, layout):
        key = (layout, pin)
        if key not in path_cache:
            path_cache[key] = clock_path(parasitics[layout], pin, sink["chain"])
        return path_cache[key]

    def cap_change(nets, before, after):
        changes = {net: parasitics[after].total.get(net, 0.0) - parasitics[before].total.get(net, 0.0) for net in nets}
        return sum(changes.values()), changes

    def aggressors(nets, before, after):
        # Coupling of the path's nets to every other net, after minus before; a net in one SPEF only
        # was made or removed.
        changes = collections.Counter()
        for net in nets:
            old = parasitics[before].coupling.get(net, collections.Counter())
            new = parasitics[after].coupling.get(net, collections.Counter())
            for other in set(old) | set(new):
                if other in nets:
                    continue
                changes[other] += new.get(other, 0.0) - old.get(other, 0.0)
        return {net: value for net, value in changes.items() if abs(value) >= CAP_STEP_FF - EPSILON}

    def aggressor_text(changes, before, after):
        listed = sorted(changes.items(), key=lambda item: -abs(item[1]))
        words = []
        for net, value in listed[:AGGRESSORS_LISTED]:
            state = ""
            if net not in parasitics[before].total:
                state = " made"
            elif net not in parasitics[after].total:
                state = " removed"
            words.append(f"{net} {value:+.2f}{state}")
        if len(listed) > AGGRESSORS_LISTED:
            words.append(f"{len(listed) - AGGRESSORS_LISTED} more")
        return ", ".join(words) if words else "none"

    def judge(pin, shift, before, after, allowed=None):
        """Returns (verdict, path capacitance change, nets): pass, coupling or a failure reason."""
        if abs(shift) <= tolerance + EPSILON:
            return "pass", None, None
        sink = eco_sinks[pin] if after == "eco" else branch_sinks[pin]
        nets = path_nets(pin, sink, after)
        total, _ = cap_change(nets, before, after)
        if abs(shift) > DETECTOR_LIMIT + EPSILON:
            return f"over the detector limit of {DETECTOR_LIMIT * 1000:.0f} ps", total, nets
        if total * shift <= 0 or abs(total) < CAP_STEP_FF - EPSILON:
            return f"path capacitance {total:+.2f} fF does not explain it", total, nets
        if allowed is not None:
            own = sum(value for net, value in aggressors(nets, before, after).items() if net in allowed)
            if own * shift <= 0 or abs(own) < CAP_STEP_FF - EPSILON:
                return "no coupling to the branch stage's nets", total, nets
        return "coupling", total, nets

    # BRANCH
    branch_pins = sorted((pin for pin, name in classes.items() if name == "branch"), key=natural)
    gate_instance = branch["gate"].rsplit("/", 1)[0]
    under_gate = {pin for pin, sink in release_sinks.items()
                  if any(node.rsplit("/", 1)[0] == gate_instance for node in sink["chain"])}
    print()
    print(f"Branch below {root}: {len(branch_pins)} sinks, {len(under_gate & set(branch_pins))} of the "
          f"{len(under_gate)} that the gate drives in the release")
    if not branch_pins:
        failures.append(f"no sink below {root}")
    print(f"{'pin':<48} {'release':>8} {'branch':>8} {'eco':>8} {'moved':>8}")
    gate = branch["gate"]
    if all(gate in nodes for nodes in (release_nodes, branch_nodes, eco_nodes)):
        before = release_nodes[gate]["insertion"]
        middle = branch_nodes[gate]["insertion"]
        after = eco_nodes[gate]["insertion"]
        print(f"{gate:<48} {before:8.3f} {middle:8.3f} {after:8.3f} {after - before:+8.3f}")
    else:
        print(f"{gate:<48} not a tree pin of every listing")
        failures.append(f"gate {gate} missing")
    latest_before = latest_after = None
    over_limit = 0
    for pin in branch_pins:
        after = eco_sinks[pin]["insertion"]
        before = release_sinks[pin]["insertion"] if pin in release_sinks else None
        middle = branch_sinks[pin]["insertion"] if pin in branch_sinks else None
        mark = ""
        if after > max_insertion + EPSILON:
            mark = "  over the insertion limit"
            over_limit += 1
        elif after > aim + EPSILON:
            mark = "  over the aim"
        latest_after = after if latest_after is None else max(latest_after, after)
        if before is None or middle is None:
            print(f"{pin:<48} {'':>8} {'':>8} {after:8.3f} {'':>8}{mark}")
            continue
        latest_before = before if latest_before is None else max(latest_before, before)
        print(f"{pin:<48} {before:8.3f} {middle:8.3f} {after:8.3f} {after - before:+8.3f}{mark}")
    if over_limit:
        failures.append(f"{over_limit} branch sinks over {max_insertion} ns")
    if latest_before is not None and latest_after is not None:
        print(f"latest branch sink: release {latest_before:.3f} ns, ECO {latest_after:.3f} ns")

    # BRANCH STAGE: PARENTS
    # The branch stage alone moves the parents' sinks, so they are judged between the release and the
    # branch-only layout. The new parent's load change moves each node on it by its own shift, which
    # the sinks below follow; a sink that moves further than its node by more than the tolerance has
    # moved on its own. A leaf that takes a new register is held to its node in the same way.
    def node_shift(child):
        cell = child.rsplit("/", 1)[0]
        for pin, node in branch_nodes.items():
            if pin.rsplit("/", 1)[0] == cell and pin in release_nodes:
                return node["insertion"] - release_nodes[pin]["insertion"]
        return None

    groups = {"old_parent": {}, "new_parent": {}, "new_sink_leaf": {}}
    for pin in common:
        if classes[pin] in groups:
            shift = branch_sinks[pin]["insertion"] - release_sinks[pin]["insertion"]
            groups[classes[pin]].setdefault(children[pin], []).append(shift)
    branch["new_sink_leaf"] = ", ".join(sorted(new_leaves)) or "none"
    print()
    print("Branch stage: branch-only layout against the release")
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
                failures.append(f"branch stage: {title.lower()} {child}")
            node_text = "-" if shift_at_node is None else f"{shift_at_node:+.4f}"
            print(f"{child:<48} {len(shifts):6d} {node_text:>8} {min(shifts):+8.4f} {max(shifts):+8.4f}{mark}")

    # BRANCH STAGE: OTHER SINKS
    # Within the tolerance of the release, or a coupling shift of the branch stage's own nets
    branch_nets = {branch["branch_net"], branch["cut_net"], branch["tap_net"]}
    coupled = {}
    branch_shifts = []
    branch_failed = []
    for pin in common:
        if classes[pin] != "other":
            continue
        shift = branch_sinks[pin]["insertion"] - release_sinks[pin]["insertion"]
        branch_shifts.append(shift)
        verdict, total, nets = judge(pin, shift, "release", "branch", branch_nets)
        if verdict == "coupling":
            coupled[("branch", pin)] = (shift, total, nets)
        elif verdict != "pass":
            branch_failed.append((pin, shift, verdict))
    print()
    if branch_shifts:
        print(f"Other sinks: {len(branch_shifts)}, moved {min(branch_shifts):+.4f} to {max(branch_shifts):+.4f} ns, "
              f"{sum(1 for key in coupled if key[0] == 'branch')} coupling shifts of the branch "
              f"stage's nets, {len(branch_failed)} failed")
    else:
        print("Other sinks: none")
        failures.append("branch stage: no other sinks")
    for pin, shift, verdict in branch_failed:
        print(f"  {pin:<46} {shift:+8.4f}  {verdict}")
    if branch_failed:
        failures.append(f"branch stage: {len(branch_failed)} other sinks moved")

    # FUNCTIONAL ECO
    # Every sink outside the branch against its own arrival in the branch-only layout, with its sign
    functional = []
    functional_failed = []
    far = []
    for pin in common:
        name = classes[pin]
        if name == "branch":
            continue
        shift = eco_sinks[pin]["insertion"] - branch_sinks[pin]["insertion"]
        functional.append(shift)
        verdict, total, nets = judge(pin, shift, "branch", "eco")
        if verdict == "coupling":
            coupled[("eco", pin)] = (shift, total, nets)
        elif verdict != "pass":
            functional_failed.append((pin, name, shift, verdict))
        from_release = eco_sinks[pin]["insertion"] - release_sinks[pin]["insertion"]
        if name not in ("old_parent", "new_parent") and abs(from_release) > DETECTOR_LIMIT + EPSILON:
            far.append((pin, name, from_release))
    for pin in common:
        if release_sinks[pin]["domain"] != eco_sinks[pin]["domain"] or \
                release_sinks[pin]["domain"] != branch_sinks[pin]["domain"]:
            functional_failed.append((pin, classes[pin], 0.0, f"in domain {eco_sinks[pin]['domain']}"))
    print()
    print(f"Functional ECO: ECO against the branch-only layout, every sink outside the branch "
          f"(coupling over {tolerance * 1000:.0f} ps up to the detector limit of {DETECTOR_LIMIT * 1000:.0f} ps, "
          f"with the path capacitance changed by {CAP_STEP_FF:.1f} fF or more of the same sign)")
    print(f"{'class':<14} {'sinks':>6} {'min':>8} {'max':>8} {'coupling':>9} {'failed':>7}")
    for name in ("old_parent", "new_parent", "new_sink_leaf", "other"):
        shifts = [eco_sinks[pin]["insertion"] - branch_sinks[pin]["insertion"]
                  for pin in common if classes[pin] == name]
        if not shifts:
            print(f"{name:<14} {0:6d}")
            continue
        count = sum(1 for stage, pin in coupled if stage == "eco" and classes[pin] == name)
        bad = sum(1 for entry in functional_failed if entry[1] == name)
        print(f"{name:<14} {len(shifts):6d} {min(shifts):+8.4f} {max(shifts):+8.4f} {count:9d} {bad:7d}")

    # Coupling shifts by leaf net, then the nets above the leaves once each
    leaves = collections.defaultdict(list)
    for (stage, pin), (shift, total, nets) in coupled.items():
        leaves[(stage, nets[-1])].append((pin, shift, total, nets))
    for stage, title in (("branch", "Coupling shifts of the branch stage (branch-only against the release)"),
                         ("eco", "Coupling shifts of the functional ECO (ECO against the branch-only layout)")):
        before, after = ("release", "branch") if stage == "branch" else ("branch", "eco")
        keys = sorted((key for key in leaves if key[0] == stage), key=lambda key: natural(key[1]))
        print()
        print(f"{title}: {sum(len(leaves[key]) for key in keys)} sinks on {len(keys)} leaf nets")
        upstream = set()
        for key in keys:
            entries = leaves[key]
            shifts = [entry[1] for entry in entries]
            leaf = key[1]
            _, changes = cap_change([leaf], before, after)
            paths = [entry[2] for entry in entries]
            print(f"  leaf {leaf}: {len(entries)} sinks {min(shifts):+.4f} to {max(shifts):+.4f} ns, "
                  f"cap {changes[leaf]:+.2f} fF (path {min(paths):+.2f} to {max(paths):+.2f} fF); "
                  f"aggressors (fF): {aggressor_text(aggressors([leaf], before, after), before, after)}")
            upstream |= {net for entry in entries for net in entry[3][:-1]}
        if upstream:
            print("  nets above these leaves:")
        for net in sorted(upstream, key=natural):
            _, change = cap_change([net], before, after)
            hits = aggressors([net], before, after)
            if abs(change[net]) < CAP_STEP_FF - EPSILON and not hits:
                continue
            print(f"    {net}: cap {change[net]:+.2f} fF; aggressors (fF): {aggressor_text(hits, before, after)}")

    print()
    print(f"Functional ECO failures: {len(functional_failed)}")
    for pin, name, shift, verdict in functional_failed:
        print(f"  {pin:<46} {name:<14} {shift:+8.4f}  {verdict}")
    if functional_failed:
        failures.append(f"functional ECO: {len(functional_failed)} sinks moved")
    print(f"Sinks outside the branch and its parents more than {DETECTOR_LIMIT * 1000:.0f} ps from the release: {len(far)}")
    for pin, name, shift in far:
        print(f"  {pin:<46} {name:<14} {shift:+8.4f}")
    if far:
        failures.append(f"{len(far)} sinks over {DETECTOR_LIMIT * 1000:.0f} ps from the release")

    # SINKS IN ONE LISTING
    removed = sorted(set(release_sinks) - set(eco_sinks), key=natural)
    added = sorted(set(eco_sinks) - set(release_sinks), key=natural)
    print()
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
    branch_only = set(branch_sinks) ^ set(release_sinks)
    print(f"sinks in only one of the release and the branch-only listing: {len(branch_only)}")
    for pin in sorted(branch_only, key=natural):
        print(f"  {pin}")
    if branch_only:
        failures.append(f"branch stage: {len(branch_only)} sinks in one listing")

    # HELD WIRING
    if arguments.wiring:
        release_shapes, branch_shapes, eco_shapes, branch_record, eco_record = arguments.wiring
        for title, shapes, record, new_sinks in (("branch-only layout", branch_shapes, branch_record, []),
                                                 ("ECO", eco_shapes, eco_record, arguments.new_sink)):
            print()
            lines, wiring_failures = clock_wiring.compare(release_shapes, shapes, record, new_sinks,
                                                          branch["branch_net"], title)
            print("\n".join(lines))
            failures.extend(wiring_failures)

        # The reference must carry exactly the ECO's tap, cut and pin.
        try:
            records = [clock_wiring.read_record(path) for path in (branch_record, eco_record)]
        except (OSError, ValueError) as error:
            records = None
            print(f"cannot compare the branch stage's records: {error}")
            failures.append("branch stage records not compared")
        if records:
            differ = []
            for kind in ("removed", "added"):
                for net in set(records[0][kind]) | set(records[1][kind]):
                    reference = records[0][kind].get(net, collections.Counter())
                    eco = records[1][kind].get(net, collections.Counter())
                    differ += [f"{kind}\t{net}\t{item}\tbranch-only only" for item in (reference - eco).elements()]
                    differ += [f"{kind}\t{net}\t{item}\tECO only" for item in (eco - reference).elements()]
            differ.sort()
            print()
            print(f"branch stage records of the branch-only layout and the ECO: {len(differ)} lines differ")
            for line in differ:
                print(f"  {line}")
            if differ:
                failures.append("the branch-only layout's branch stage differs from the ECO's")
    else:
        print()
        print("held clock wiring: not compared (no --wiring)")

    # MOVED SINKS
    if arguments.moved:
        rows = []
        for pin in common:
            shift = eco_sinks[pin]["insertion"] - release_sinks[pin]["insertion"]
            if abs(shift) <= MOVED_LIMIT + EPSILON:
                continue
            name = classes[pin]
            if name == "other" and (("eco", pin) in coupled or ("branch", pin) in coupled):
                name = "coupling"
            rows.append(f"{pin}\t{name}\t{release_sinks[pin]['insertion']:.4f}\t"
                        f"{branch_sinks[pin]['insertion']:.4f}\t{eco_sinks[pin]['insertion']:.4f}\t{shift:+.4f}\n")
        # A new register has no arrival to move from.
        for pin in added:
            if pin in arguments.new_sink:
                rows.append(f"{pin}\tnew_sink_leaf\t-\t-\t{eco_sinks[pin]['insertion']:.4f}\t-\n")
        with open(arguments.moved, "w") as moved:
            moved.writelines(rows)
        counts = collections.Counter(row.split("\t")[1] for row in rows)
        print()
        print(f"sinks moved more than {MOVED_LIMIT * 1000:.0f} ps from the release: {len(rows)} "
              f"({', '.join(f'{name} {count}' for name, count in sorted(counts.items()))}), in {arguments.moved}")

    print()
    print(f"release clock report: {release_verdict}")
    print(f"branch-only clock report: {branch_verdict}")
    print(f"ECO clock report: {eco_verdict}")
    for title, verdict in (("branch-only", branch_verdict), ("ECO", eco_verdict)):
        if verdict != "PASS":
            failures.append(f"{title} clock report")
    if failures:
        print(f"clock compare: FAIL ({'; '.join(dict.fromkeys(failures))})")
        sys.exit(1)
    print(f"clock compare: PASS (tolerance {tolerance:.3f} ns, detector limit {DETECTOR_LIMIT:.3f} ns)")


if __name__ == "__main__":
    main()
