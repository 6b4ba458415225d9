#!/usr/bin/env python3
# usage: moved_report.py MOVED_SINKS ROWS_DIR CLASS...
# Puts the rows of the moved sinks' timing sessions side by side, release and ECO, and fails on a
# negative ECO slack, on a row that is missing or found no path, and on a listing without one of
# the CLASS arguments.
import os
import sys

CLASSES = ("branch", "old_parent", "new_parent", "new_sink_leaf", "coupling", "other")
LAYOUTS = ("release", "eco")
RUNS = (("hold", "func"), ("hold", "shift"), ("setup", "func"), ("setup", "shift"))
SIDES = ("launched", "captured")

# Side that the move makes worse
LOSING = {("later", "hold"): "captured", ("later", "setup"): "launched",
          ("earlier", "hold"): "launched", ("earlier", "setup"): "captured"}


def read_sinks(path):
    groups = {}
    for line in open(path).read().splitlines():
        if not line.strip() or line.startswith(("pin\t", "#")):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            raise ValueError(f"not six fields: {line}")
        klass = fields[1]
        if klass not in CLASSES:
            raise ValueError(f"unknown class {klass}: {line}")
        # A sink of the ECO alone has no release arrival and no shift.
        if fields[2] == "-" and fields[5] == "-":
            key, shift = (klass, "new"), 0.0
        else:
            shift = float(fields[5])
            key = (klass, "later" if shift > 0 else "earlier")
        count, low, high = groups.get(key, (0, shift, shift))
        groups[key] = (count + 1, min(low, shift), max(high, shift))
    return groups


def read_rows(rows_dir, failures):
    rows = {}
    for layout in LAYOUTS:
        for check, mode in RUNS:
            name = os.path.join(rows_dir, f"{layout}_{mode}_{check}")
            if not os.path.isfile(name + ".rows"):
                last = "no log"
                if os.path.isfile(name + ".log"):
                    lines = [line for line in open(name + ".log").read().splitlines()
                             if line.strip() and not line.startswith("[")]
                    last = lines[-1] if lines else "no message in its log"
                failures.append(f"{layout} {mode} {check} wrote no rows: {last}")
                continue
            for line in open(name + ".rows").read().splitlines():
                fields = line.split("\t")
                row_layout, row_mode, row_check, klass, direction, side = fields[:6]
                rows[(klass, direction, row_check, row_mode, side, row_layout)] = fields[6:]
    return rows


def main():
    sinks_path, rows_dir, *required = sys.argv[1:]
    failures = []
    try:
        groups = read_sinks(sinks_path)
    except (OSError, ValueError) as error:
        print(f"moved timing: FAIL: {error}")
        return 1
    for klass in required:
        if not any(key[0] == klass for key in groups):
            failures.append(f"no sink of the class {klass} in the listing")
    rows = read_rows(rows_dir, failures)

    print("Worst slack of the moved sinks' paths (ns), release 1.1 and the routed ECO before fill")
    print(f"Setup at ss, hold at ff, each layout extracted once per corner. Sinks from {sinks_path}:")
    for (klass, direction), (count, low, high) in sorted(groups.items()):
        moved = "in the ECO only" if direction == "new" else f"{low * 1000:+.1f} to {high * 1000:+.1f} ps"
        print(f"  {klass:<13} {direction:<7} {count:5d} sinks, {moved}")
    print("A later sink loses hold on the paths that it captures and setup on those that it launches,")
    print("an earlier one the reverse (side marked *). The total gate's enable is timed as its own row.")
    print()
    print(f"{'class':<13} {'moved':<7} {'check':<5} {'mode':<5} {'side':<9} {'sinks':>5} "
          f"{'release':>8} {'eco':>8} {'change':>7}  {'path check':<18} startpoint -> endpoint (ECO)")

    keys = [(klass, direction, check, mode, side)
            for klass, direction in sorted(groups) for check, mode in RUNS for side in SIDES]
    keys += [("gate", "-", check, mode, "enable") for check, mode in RUNS]
    for key in keys:
        klass, direction, check, mode, side = key
        found = {layout: rows.get(key + (layout,)) for layout in LAYOUTS}
        if direction == "new" and found["release"] and found["release"][0] == "0":
            found["release"] = ["0", "-", "-", "-", "-"]
        for layout, row in found.items():
            if row is None:
                failures.append(f"no row for {layout} {' '.join(key)}")
            elif row[1] == "none":
                failures.append(f"no path for {layout} {' '.join(key)} ({row[0]} sinks found)")
        if None in found.values():
            continue
        release, eco = found["release"], found["eco"]
        change = "-"
        if eco[1] != "none" and float(eco[1]) < 0:
            failures.append(f"negative ECO slack for {' '.join(key)}: {eco[1]} ns")
        if release[1] not in ("none", "-") and eco[1] != "none":
            change = f"{float(eco[1]) - float(release[1]):+.3f}"
        marked = side + ("*" if LOSING.get((direction, check)) == side else "")
        sinks = eco[0] if eco[0] == release[0] else f"{release[0]}/{eco[0]}"
        print(f"{klass:<13} {direction:<7} {check:<5} {mode:<5} {marked:<9} {sinks:>5} "
              f"{release[1]:>8} {eco[1]:>8} {change:>7}  {eco[2]:<18} {eco[3]} -> {eco[4]}")
        if (release[3], release[4]) != (eco[3], eco[4]) and release[1] not in ("none", "-"):
            print(f"{'':>75}  {release[2]:<18} {release[3]} -> {release[4]} (release)")

    print()
    for failure in failures:
        print(f"failed: {failure}")
    print(f"moved timing: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
