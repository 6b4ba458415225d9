#!/usr/bin/env python3
# usage: clock_probes.py shift WORK_DIR COMPARE_ARGUMENTS...
#        clock_probes.py invert DEF BUFFER OUTPUT_DEF
# shift runs the clock compare on its own inputs and again on a copy of the ECO's sink listing in
# which one sink outside the branch and both parents is 6 ps later, and passes only when the
# second run fails on that sink. invert writes a copy of a DEF in which the clkbuf BUFFER is a
# clkinv of the same drive, so that every sink below it takes the falling clock edge.
import os
import re
import subprocess
import sys

SHIFT = 0.006


def compare(arguments):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_compare.py")
    run = subprocess.run([sys.executable, script, *arguments], capture_output=True, text=True)
    return run.returncode, run.stdout


def moved_pins(output):
    section = output.split("\nOther sinks:", 1)[-1].split("\nsinks in the release only", 1)[0]
    return {line.split()[0] for line in section.splitlines() if line.startswith("  ")}


def shift(work_dir, arguments):
    positions = []
    for index, argument in enumerate(arguments):
        if argument.startswith("--") or (index and arguments[index - 1] == "--new-sink"):
            continue
        positions.append(argument)
    release_report, eco_report, release_sinks, eco_sinks, branch_file, tolerance = positions
    branch = dict(line.split("\t", 1) for line in open(branch_file).read().splitlines()
                  if line.strip() and not line.startswith("#"))
    avoided = {branch[key].strip() for key in ("branch_root", "old_parent", "new_parent")}

    status, plain = compare(arguments)
    already_moved = moved_pins(plain)
    release_pins = {line.split("\t")[2] for line in open(release_sinks) if line.startswith("sink\t")}

    lines = open(eco_sinks).read().splitlines(keepends=True)
    chosen = None
    for number, line in enumerate(lines):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "sink" or fields[2] in already_moved or fields[2] not in release_pins:
            continue
        if avoided & set(fields[4].split()):
            continue
        fields[3] = f"{float(fields[3]) + SHIFT:.4f}"
        lines[number] = "\t".join(fields) + "\n"
        chosen = fields[2]
        break
    if chosen is None:
        print("clock probe shift: FAIL: no sink outside the branch and parents to move")
        return 1
    copy = os.path.join(work_dir, "shifted.sinks")
    with open(copy, "w") as listing:
        listing.writelines(lines)

    changed = [copy if argument == eco_sinks else argument for argument in arguments]
    status, output = compare(changed)
    with open(os.path.join(work_dir, "shifted.rpt"), "w") as report:
        report.write(output)
    named = [line for line in output.splitlines() if line.startswith(f"  {chosen} ")]
    print(f"moved {chosen} by {SHIFT * 1000:.0f} ps in {copy}")
    print(f"compare as given: {plain.splitlines()[-1] if plain else 'no output'}")
    print(f"compare with the moved sink: {output.splitlines()[-1] if output else 'no output'}")
    for line in named:
        print(line)
    if status == 0 or not named or moved_pins(output) - already_moved != {chosen}:
        print("clock probe shift: FAIL: the compare did not reject the moved sink")
        return 1
    print("clock probe shift: PASS (rejected)")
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
    sys.exit(shift(sys.argv[2], sys.argv[3:]))
if len(sys.argv) == 5 and sys.argv[1] == "invert":
    sys.exit(invert(*sys.argv[2:]))
sys.exit("usage: clock_probes.py shift WORK_DIR COMPARE_ARGUMENTS... | invert DEF BUFFER OUTPUT_DEF")
