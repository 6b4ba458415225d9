#!/usr/bin/env python3
# usage: clock_probes.py shift WORK_DIR COMPARE_ARGUMENTS...
#        clock_probes.py coupling WORK_DIR COMPARE_ARGUMENTS...
#        clock_probes.py lengthen DEF NET MICRONS OUTPUT_DEF
#        clock_probes.py wiring RELEASE_SHAPES LAYOUT_SHAPES RECORD NET BRANCH_NET [NEW_SINK]...
#        clock_probes.py invert DEF BUFFER OUTPUT_DEF
# Each probe passes only when the check rejects its bad input. shift gives one sink outside the
# branch, whose clock path's capacitance did not change, 6 ps more in a copy of the ECO's sink
# listing; coupling gives a sink whose path capacitance grew 16 ps more. lengthen writes a copy of
# a DEF with one routed segment of a held clock net made longer, and wiring compares the shapes of
# that copy with the release's. invert writes a copy of a DEF in which the clkbuf BUFFER is a
# clkinv of the same drive, so that every sink below it takes the falling clock edge.
import argparse
import os
import re
import subprocess
import sys

import clock_compare
import clock_wiring

SHIFT = 0.006
COUPLING_SHIFT = 0.016
# Path capacitance change below which a path counts as unchanged, in fF
UNCHANGED_FF = 0.01


def compare(arguments):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_compare.py")
    run = subprocess.run([sys.executable, script, *arguments], capture_output=True, text=True)
    return run.returncode, run.stdout


def failed_pins(output):
    section = output.split("\nFunctional ECO failures:", 1)[-1].split("\nSinks outside", 1)[0]
    return {line.split()[0]: line for line in section.splitlines() if line.startswith("  ")}


def compare_inputs(arguments):
    parser = argparse.ArgumentParser()
    for name in ("release_report", "branch_report", "eco_report", "branch_file"):
        parser.add_argument(name)
    parser.add_argument("--tolerance", type=float, default=0.005)
    parser.add_argument("--new-sink", action="append", default=[])
    parser.add_argument("--moved")
    parser.add_argument("--wiring", nargs=5)
    return parser.parse_args(arguments)


def sink_probe(work_dir, arguments, name, added, wanted_change):
    inputs = compare_inputs(arguments)
    branch = clock_compare.read_branch(inputs.branch_file)
    eco_listing = clock_compare.sibling(inputs.eco_report, ".sinks")
    branch_sinks, _ = clock_compare.read_sinks(clock_compare.sibling(inputs.branch_report, ".sinks"))
    eco_sinks, _ = clock_compare.read_sinks(eco_listing)
    avoided = {branch[key] for key in ("branch_root", "old_parent", "new_parent")}
    new_leaves = {eco_sinks[pin]["chain"][-1] for pin in inputs.new_sink if pin in eco_sinks}
    pins = {pin for sink in eco_sinks.values() for pin in sink["chain"]} | set(eco_sinks)
    before = clock_compare.Parasitics(clock_compare.sibling(inputs.branch_report, ".spef"), pins)
    after = clock_compare.Parasitics(clock_compare.sibling(inputs.eco_report, ".spef"), pins)

    # A sink of no class of its own that has not moved, on a path whose capacitance fits the probe
    chosen = None
    for pin in sorted(set(eco_sinks) & set(branch_sinks), key=clock_compare.natural):
        chain = eco_sinks[pin]["chain"]
        if avoided & set(chain) or not chain or chain[-1] in new_leaves:
            continue
        if abs(eco_sinks[pin]["insertion"] - branch_sinks[pin]["insertion"]) > 0.001:
            continue
        nets = clock_compare.clock_path(after, pin, chain)
        change = sum(after.total.get(net, 0.0) - before.total.get(net, 0.0) for net in nets)
        if wanted_change(change):
            chosen = pin, change
            break
    if chosen is None:
        print(f"clock probe {name}: FAIL: no sink fits the probe")
        return 1
    pin, change = chosen

    status, plain = compare(arguments)
    lines = open(eco_listing).read().splitlines(keepends=True)
    for number, line in enumerate(lines):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "sink" and fields[2] == pin:
            fields[3] = f"{float(fields[3]) + added:.4f}"
            lines[number] = "\t".join(fields) + "\n"
    # The copy keeps the report and parasitics beside it under the same stem.
    stem = os.path.join(work_dir, name)
    with open(stem + ".sinks", "w") as listing:
        listing.writelines(lines)
    for extension in (".rpt", ".spef"):
        target = stem + extension
        if os.path.lexists(target):
            os.remove(target)
        os.symlink(os.path.abspath(clock_compare.sibling(inputs.eco_report, extension)), target)
    changed = [stem + ".rpt" if argument == inputs.eco_report else argument for argument in arguments]
    changed = [argument for index, argument in enumerate(changed)
               if argument != "--moved" and (index == 0 or changed[index - 1] != "--moved")]
    status, output = compare(changed)
    with open(stem + ".out", "w") as report:
        report.write(output)
    print(f"gave {pin} {added * 1000:+.0f} ps in {stem}.sinks; its clock path changed by {change:+.3f} fF")
    print(f"compare as given: {plain.splitlines()[-1] if plain else 'no output'}")
    print(f"compare with the moved sink: {output.splitlines()[-1] if output else 'no output'}")
    named = failed_pins(output).get(pin)
    if named:
        print(named)
    if status == 0 or not named or pin in failed_pins(plain):
        print(f"clock probe {name}: FAIL: the compare did not reject the moved sink")
        return 1
    print(f"clock probe {name}: PASS (rejected)")
    return 0


def lengthen(def_path, net, microns, output_path):
    # The net's first straight segment is drawn longer at its second point.
    units = None
    inside = done = False
    segment = re.compile(r"(\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*)(\*|-?\d+)(\s+)(\*|-?\d+)(\s*\))")
    header = re.compile(rf"^\s*- {re.escape(net)}\s")
    with open(def_path) as source, open(output_path, "w") as target:
        for line in source:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if not done:
                if header.match(line):
                    inside = True
                elif inside and line.lstrip().startswith("- "):
                    inside = False
                if inside and ("ROUTED" in line or "NEW" in line):
                    found = segment.search(line)
                    if found and (found.group(4) == "*") != (found.group(6) == "*"):
                        step = round(microns * units)
                        if found.group(4) == "*":
                            y0, y1 = int(found.group(3)), int(found.group(6))
                            end = f"{found.group(4)}{found.group(5)}{y1 + (step if y1 >= y0 else -step)}"
                        else:
                            x0, x1 = int(found.group(2)), int(found.group(4))
                            end = f"{x1 + (step if x1 >= x0 else -step)}{found.group(5)}{found.group(6)}"
                        line = line[:found.start()] + found.group(1) + end + found.group(7) + line[found.end():]
                        print(f"lengthened {net} by {microns} um: {line.strip()}")
                        done = True
            target.write(line)
    if not done:
        print(f"clock probe lengthen: FAIL: no straight routed segment of {net} in {def_path}")
        return 1
    return 0


def wiring(release_shapes, layout_shapes, record, net, branch_net, *new_sinks):
    lines, failures = clock_wiring.compare(release_shapes, layout_shapes, record, new_sinks, branch_net,
                                           "lengthened layout")
    named = [line for line in lines if line.startswith(f"  {net}\t")]
    for line in lines[-1:] + named:
        print(line)
    others = {line.split("\t")[0].strip() for line in lines if line.startswith("  ") and "\t" in line} - {net}
    if not failures or not named or others:
        print("clock probe wiring: FAIL: the comparison did not reject the lengthened net alone")
        return 1
    print("clock probe wiring: PASS (rejected)")
    return 0


def invert(def_path, buffer, output_path):
    component = re.compile(rf"^(\s*- {re.escape(buffer)} )sky130_fd_sc_hd__clkbuf_(\d+)(\s)")
    output_pin = f"( {buffer} X )"
    masters = pins = 0
    with open(def_path) as source, open(output_path, "w") as target:
        for line in source:
            if buffer in line:
                line, count = component.subn(r"\1sky130_fd_sc_hd__clkinv_\2\3", line)
                masters += count
                pins += line.count(output_pin)
                line = line.replace(output_pin, f"( {buffer} Y )")
            target.write(line)
    if masters != 1 or pins != 1:
        print(f"clock probe invert: FAIL: {buffer} is not one clkbuf with one output net in {def_path}")
        return 1
    print(f"wrote {output_path} with {buffer} as an inverter")
    return 0


if len(sys.argv) > 3 and sys.argv[1] == "shift":
    sys.exit(sink_probe(sys.argv[2], sys.argv[3:], "shift", SHIFT, lambda change: abs(change) < UNCHANGED_FF))
if len(sys.argv) > 3 and sys.argv[1] == "coupling":
    sys.exit(sink_probe(sys.argv[2], sys.argv[3:], "coupling", COUPLING_SHIFT,
                        lambda change: change >= clock_compare.CAP_STEP_FF))
if len(sys.argv) == 6 and sys.argv[1] == "lengthen":
    sys.exit(lengthen(sys.argv[2], sys.argv[3], float(sys.argv[4]), sys.argv[5]))
if len(sys.argv) >= 7 and sys.argv[1] == "wiring":
    sys.exit(wiring(*sys.argv[2:]))
if len(sys.argv) == 5 and sys.argv[1] == "invert":
    sys.exit(invert(*sys.argv[2:]))
sys.exit("usage: clock_probes.py shift|coupling WORK_DIR COMPARE_ARGUMENTS... | lengthen DEF NET MICRONS OUTPUT_DEF"
         " | wiring RELEASE_SHAPES LAYOUT_SHAPES RECORD NET BRANCH_NET [NEW_SINK]... | invert DEF BUFFER OUTPUT_DEF")
