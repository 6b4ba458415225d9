#!/usr/bin/env python3
# usage: clock_wiring.py [--new-sink PIN]... [--branch-net NET] RELEASE_SHAPES LAYOUT_SHAPES RECORD
#
# The shape files are written by eco/clock_shapes.tcl, one line per pin, wire box or via of each
# clock net. The record is the branch stage's list of the lines that it removed from or added to
# held clock nets, each line of the same form behind a first column "removed" or "added".
import argparse
import collections
import re
import sys

DBU_PER_UM = 1000
LISTED = 200


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_shapes(path):
    nets = collections.defaultdict(collections.Counter)
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3 or fields[1] not in ("pin", "wire", "via"):
                raise ValueError(f"{path} line {number} is not a pin, wire or via line")
            nets[fields[0]]["\t".join(fields[1:])] += 1
    if not nets:
        raise ValueError(f"{path} holds no clock net")
    return nets


def read_record(path):
    changes = {"removed": collections.defaultdict(collections.Counter),
               "added": collections.defaultdict(collections.Counter)}
    with open(path) as record:
        for number, line in enumerate(record, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4 or fields[0] not in changes or fields[2] not in ("pin", "wire", "via"):
                raise ValueError(f"{path} line {number} is not a removed or added shape line")
            changes[fields[0]][fields[1]]["\t".join(fields[2:])] += 1
    return changes


def box(item):
    kind, layer, corners = item.split("\t")
    return layer, [int(value) for value in corners.split()]


def length_um(item):
    _, (x0, y0, x1, y1) = box(item)
    return max(x1 - x0, y1 - y0) / DBU_PER_UM


def inside(item, whole):
    layer, (x0, y0, x1, y1) = box(item)
    whole_layer, (a0, b0, a1, b1) = box(whole)
    return layer == whole_layer and a0 <= x0 and b0 <= y0 and x1 <= a1 and y1 <= b1


def covered(item, wires):
    # A release box that the layout cut into pieces is still there when the pieces on its layer
    # cover it; checked on the grid of every edge inside it.
    layer, (x0, y0, x1, y1) = box(item)
    pieces = []
    for other in wires:
        other_layer, (a0, b0, a1, b1) = box(other)
        if other_layer == layer and a0 < x1 and x0 < a1 and b0 < y1 and y0 < b1:
            pieces.append((max(a0, x0), max(b0, y0), min(a1, x1), min(b1, y1)))
    xs = sorted({x0, x1, *(p[0] for p in pieces), *(p[2] for p in pieces)})
    ys = sorted({y0, y1, *(p[1] for p in pieces), *(p[3] for p in pieces)})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(p[0] <= x <= p[2] and p[1] <= y <= p[3] for p in pieces):
                return False
    return True


def compare(release_path, layout_path, record_path, new_sinks=(), branch_net=None, title="layout"):
    """Returns the report lines and the failures of one layout against the release."""
    lines = []
    failures = []
    try:
        release = read_shapes(release_path)
        layout = read_shapes(layout_path)
        record = read_record(record_path)
    except (OSError, ValueError) as error:
        return [f"cannot compare the held clock wiring: {error}"], [f"{title} wiring not compared"]

    lines.append(f"Held clock wiring of the {title} against the release: {len(release)} clock nets in the "
                 f"release, {len(layout)} in the {title}")
    wanted = {unescape(pin) for pin in new_sinks}
    joints = {}
    for net, items in layout.items():
        for item in items:
            if item.startswith("pin\t") and unescape(item.split("\t", 1)[1]) in wanted:
                joints[net] = item
    for pin in sorted(wanted - {unescape(item.split("\t", 1)[1]) for item in joints.values()}):
        lines.append(f"new register pin {pin} is on no clock net")
        failures.append(f"{title} new register pin not on a clock net")

    # RECORDED CHANGES
    recorded = 0
    for net, removed in record["removed"].items():
        for item, count in removed.items():
            recorded += count
            if release.get(net, collections.Counter())[item] < count:
                lines.append(f"  {net}\t{item}\trecorded as removed, not in the release")
                failures.append(f"{title} record names a shape that the release lacks")
    recorded += sum(sum(added.values()) for added in record["added"].values())
    lines.append(f"recorded by the branch stage: {recorded} lines on "
                 f"{len(set(record['removed']) | set(record['added']))} nets")

    # NET BY NET
    differences = 0
    listed = 0
    changed = []
    for net in sorted(set(release) | set(layout)):
        if net == branch_net:
            if net in release:
                lines.append(f"  {net}\tthe branch net is in the release")
                failures.append(f"{title} branch net in the release")
            else:
                lines.append(f"branch net {net}: {sum(layout[net].values())} lines, new")
            continue
        if net not in layout:
            lines.append(f"  {net}\tnet gone")
            failures.append(f"{title} clock net {net} gone")
            continue
        expected = release.get(net, collections.Counter()) - record["removed"].get(net, collections.Counter())
        expected = expected + record["added"].get(net, collections.Counter())
        extra = layout[net] - expected
        missing = expected - layout[net]
        if net not in release:
            lines.append(f"  {net}\tnet not in the release")
            failures.append(f"{title} clock net {net} added")
            continue
        if net in joints:
            pins = [item for item in extra if item.startswith("pin\t") and item != joints[net]]
            shapes = [item for item in extra.elements() if not item.startswith("pin\t")]
            wires = [item for item in layout[net] if item.startswith("wire\t")]
            split = [item for item in missing if item.startswith("wire\t") and covered(item, wires)]
            gone = [item for item in missing.elements() if item not in split]
            pieces = [item for item in shapes if item.startswith("wire\t") and any(inside(item, whole) for whole in split)]
            shapes = [item for item in shapes if item not in pieces]
            length = sum(length_um(item) for item in shapes if item.startswith("wire\t"))
            lines.append(f"joint of {joints[net].split(chr(9))[1]} on {net}: {len(shapes)} shapes added "
                         f"({length:.1f} um of wire), {len(split)} release wires cut into {len(pieces)} pieces that cover them")
            for item in pins + gone:
                lines.append(f"  {net}\t{item}\t{'gone' if item in gone else 'pin added'}")
            if pins or gone:
                failures.append(f"{title} joint net {net} lost or gained more than the new pin and its joint")
            continue
        for kind, items in (("gone", missing), ("added", extra)):
            for item in sorted(items.elements()):
                differences += 1
                if listed < LISTED:
                    lines.append(f"  {net}\t{item}\t{kind}")
                    listed += 1
        if missing or extra:
            changed.append(net)
    if listed < differences:
        lines.append(f"  ({differences - listed} more lines not listed)")
    if changed:
        failures.append(f"{title}: {len(changed)} held nets changed")
    lines.append(f"held clock nets changed beyond the record: {len(changed)}"
                 + (f" ({', '.join(changed[:10])}{', ...' if len(changed) > 10 else ''})" if changed else ""))
    return lines, failures


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("release_shapes")
    parser.add_argument("layout_shapes")
    parser.add_argument("record")
    parser.add_argument("--new-sink", action="append", default=[])
    parser.add_argument("--branch-net")
    arguments = parser.parse_args()
    report, failed = compare(arguments.release_shapes, arguments.layout_shapes, arguments.record,
                             arguments.new_sink, arguments.branch_net)
    print("\n".join(report))
    if failed:
        print(f"clock wiring: FAIL ({'; '.join(dict.fromkeys(failed))})")
        sys.exit(1)
    print("clock wiring: PASS")
