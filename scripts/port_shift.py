import argparse
import os
import re
import subprocess
import sys

INPUTS = ("rx_tdata", "rx_tvalid")
OUTPUTS = ("cor_tdata", "cor_tvalid")
CLOCK = "rx_clk"

OPEN = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{\s*$")
CLOSE = re.compile(r"^\s*\}\s*$")
SIMPLE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")
COMPLEX = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;\s*$")
LOAD = re.compile(r"^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$", re.M)


class Unreadable(Exception):
    pass


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text.strip().strip('"')


def parse_liberty(text, source):
    root = Group("", "")
    stack = [root]
    in_comment = False
    for number, line in enumerate(text.splitlines(), 1):
        if in_comment:
            in_comment = "*/" not in line
            continue
        if line.strip().startswith("/*"):
            in_comment = "*/" not in line
            continue
        if not line.strip():
            continue
        match = OPEN.match(line)
        if match:
            group = Group(match.group(1), unquote(match.group(2)))
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        if CLOSE.match(line):
            if len(stack) == 1:
                raise Unreadable(f"{source}:{number}: a closing brace outside any group")
            stack.pop()
            continue
        match = COMPLEX.match(line) or SIMPLE.match(line)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2)
            continue
        raise Unreadable(f"{source}:{number}: cannot read {line.strip()!r}")
    if len(stack) != 1:
        raise Unreadable(f"{source}: {len(stack) - 1} groups are not closed")
    libraries = root.children("library")
    cells = [cell for library in libraries for cell in library.children("cell")]
    if len(libraries) != 1 or len(cells) != 1:
        raise Unreadable(f"{source}: {len(libraries)} libraries and {len(cells)} cells, expected one of each")
    return libraries[0], cells[0]


def numbers(text):
    return [float(value) for value in unquote(text).split(",")]


def interpolate(table, load, where):
    if "index_1" not in table.attributes or "values" not in table.attributes:
        raise Unreadable(f"{where}: {table.kind} has no index or values")
    index = numbers(table.attributes["index_1"])
    values = numbers(table.attributes["values"])
    if len(index) != len(values) or len(index) < 2:
        raise Unreadable(f"{where}: {table.kind} is not a one-dimensional table over load")
    if not index[0] <= load <= index[-1]:
        raise Unreadable(f"{where}: the load {load} pF is outside the table's {index[0]} to {index[-1]} pF")
    for left in range(len(index) - 1):
        if load <= index[left + 1]:
            weight = (load - index[left]) / (index[left + 1] - index[left])
            return values[left] + weight * (values[left + 1] - values[left])


# {bit name: pin group} of a port, with every bit that its bus type declares
def port_bits(library, cell, port, source):
    for bus in cell.children("bus"):
        if bus.name != port:
            continue
        bits = {pin.name: pin for pin in bus.children("pin")}
        bus_type = unquote(bus.attributes.get("bus_type", ""))
        declared = [group for group in library.children("type") if group.name == bus_type]
        if len(declared) != 1:
            raise Unreadable(f"{source}: bus {port} has no type of its own")
        first = int(declared[0].attributes.get("bit_from", "-1"))
        last = int(declared[0].attributes.get("bit_to", "-1"))
        expected = {f"{port}[{bit}]" for bit in range(min(first, last), max(first, last) + 1)}
        if set(bits) != expected:
            odd = sorted(expected ^ set(bits))
            raise Unreadable(f"{source}: bus {port} and its type differ in {len(odd)} bits ({', '.join(odd[:4])})")
        return bits
    for pin in cell.children("pin"):
        if pin.name == port:
            return {port: pin}
    raise Unreadable(f"{source}: no pin or bus {port}")


def arcs(pin, timing_type):
    return [timing for timing in pin.children("timing")
            if unquote(timing.attributes.get("related_pin", "")) == CLOCK
            and timing.attributes.get("timing_type") == timing_type]


# Each bit's figure at its worse edge: {bit: ns}
def input_figures(model, port, timing_type, source):
    figures = {}
    for bit, pin in port_bits(*model, port, source).items():
        found = arcs(pin, timing_type)
        if len(found) != 1:
            raise Unreadable(f"{source}: {bit} has {len(found)} {timing_type} arcs to {CLOCK}, expected one")
        edges = []
        for edge in ("rise_constraint", "fall_constraint"):
            for table in found[0].children(edge):
                if "values" not in table.attributes:
                    raise Unreadable(f"{source}: {bit} {timing_type} {edge} has no value")
                edges.append(numbers(table.attributes["values"])[0])
        if len(edges) != 2:
            raise Unreadable(f"{source}: {bit} {timing_type} has {len(edges)} of its two edge constraints")
        figures[bit] = max(edges)
    return figures


def output_figures(model, port, load, latest, source):
    figures = {}
    for bit, pin in port_bits(*model, port, source).items():
        found = arcs(pin, "rising_edge")
        if len(found) != 1:
            raise Unreadable(f"{source}: {bit} has {len(found)} clock-to-output arcs from {CLOCK}, expected one")
        edges = []
        for edge in ("cell_rise", "cell_fall"):
            for table in found[0].children(edge):
                edges.append(interpolate(table, load, f"{source}: {bit}"))
        if len(edges) != 2:
            raise Unreadable(f"{source}: {bit} clock-to-output has {len(edges)} of its two edge tables")
        figures[bit] = max(edges) if latest else min(edges)
    return figures


# The clock's earliest or latest arrival at any register, from the clock pin's tree arcs
def insertion(model, latest, source):
    pin = port_bits(*model, CLOCK, source)[CLOCK]
    kind = "max_clock_tree_path" if latest else "min_clock_tree_path"
    edges = []
    for timing in pin.children("timing"):
        if timing.attributes.get("timing_type") == kind:
            for edge in ("cell_rise", "cell_fall"):
                for table in timing.children(edge):
                    if "values" not in table.attributes:
                        raise Unreadable(f"{source}: {CLOCK} {kind} {edge} has no value")
                    edges.append(numbers(table.attributes["values"])[0])
    if len(edges) != 2:
        raise Unreadable(f"{source}: {CLOCK} has {len(edges)} {kind} edges, expected two")
    return {CLOCK: max(edges) if latest else min(edges)}


def read_before(repository, revision, path):
    command = ["git", "-C", repository, "show", f"{revision}:{path}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        raise Unreadable(f"git cannot run ({error}), so the models before cannot be read")
    if result.returncode != 0:
        message = result.stderr.strip().splitlines()
        raise Unreadable(f"git show {revision}:{path} failed ({message[-1] if message else 'no message'}): "
                         "the models before are read from the repository's history")
    return result.stdout


def read_file(path):
    try:
        with open(path) as text:
            return text.read()
    except OSError as error:
        raise Unreadable(f"{path} cannot be read ({error.strerror})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--repository", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--before-dir", required=True, help="folder of the models inside the repository")
    parser.add_argument("--after-dir", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--sdc-dir", required=True, help="folder of the hand-off SDC, for the output load")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    lines = []
    load_values = set()
    failures = []
    sources = []
    for corner in options.corners:
        try:
            sdc = os.path.join(options.sdc_dir, f"{options.mode}_{corner}.sdc")
            loads = LOAD.findall(read_file(sdc))
            if len(loads) != 1:
                raise Unreadable(f"{sdc}: {len(loads)} set_load lines on all outputs, expected one")
            load = float(loads[0])
            load_values.add(loads[0])

            table = []
            for side in ("before", "after"):
                models = {}
                for suffix, latest in (("", True), ("_early", False)):
                    name = f"wryneck_im2c_{options.mode}_{corner}{suffix}.lib"
                    if side == "before":
                        path = f"{options.before_dir}/{name}"
                        source = f"{options.revision}:{path}"
                        text = read_before(options.repository, options.revision, path)
                    else:
                        source = os.path.join(options.after_dir, name)
                        text = read_file(source)
                    sources.append(source)
                    models[latest] = (parse_liberty(text, source), source)

                model, source = models[True]
                rows = {}
                rows[(CLOCK, "insertion, earliest")] = (insertion(model, False, source), min)
                rows[(CLOCK, "insertion, latest")] = (insertion(model, True, source), max)
                for port in INPUTS:
                    rows[(port, "setup")] = (input_figures(model, port, "setup_rising", source), max)
                    rows[(port, "hold")] = (input_figures(model, port, "hold_rising", source), max)
                for port in OUTPUTS:
                    rows[(port, "clock-to-output, latest")] = (output_figures(model, port, load, True, source), max)
                early, early_source = models[False]
                for port in OUTPUTS:
                    rows[(port, "clock-to-output, earliest")] = (
                        output_figures(early, port, load, False, early_source), min)
                table.append(rows)

            before, after = table
            for key in before:
                bits_before, worst = before[key]
                bits_after, _ = after[key]
                if set(bits_before) != set(bits_after):
                    raise Unreadable(f"{corner}: {key[0]} has bits {sorted(set(bits_before) ^ set(bits_after))} "
                                     "in one model only")
                low = (min(bits_before.values()), min(bits_after.values()))
                high = (max(bits_before.values()), max(bits_after.values()))
                worst_before = worst(bits_before.values())
                worst_after = worst(bits_after.values())
                lines.append(f"{corner:<14} {key[0]:<11} {key[1]:<26} {len(bits_after):>4} "
                             f"{worst_before:8.3f} {low[0]:7.3f}..{high[0]:<7.3f} "
                             f"{worst_after:8.3f} {low[1]:7.3f}..{high[1]:<7.3f} {worst_after - worst_before:+8.3f}")
        except (Unreadable, ValueError) as error:
            failures.append(str(error))

    header = [
        f"# {options.mode} mode: port timing in ns of the models before ({options.revision}:{options.before_dir}) "
        f"and after ({options.after_dir})",
        "# Setup and hold are to the rx_clk pin at the worse edge. Clock-to-output is from the rx_clk pin at "
        f"the constraints' output load ({', '.join(sorted(load_values)) or 'not read'} pF), the latest from each "
        "corner's model and the earliest from its early model.",
        "# Insertion is the clock's arrival at any register, from the clock pin's tree arcs.",
        "# Worst is the largest figure over bits, or the smallest for the earliest figures; "
        "difference is after less before.",
        "",
        f"{'corner':<14} {'port':<11} {'figure':<26} {'bits':>4} {'before':>8} {'range before':<16} "
        f"{'after':>8} {'range after':<16} {'difference':>10}",
    ]
    footer = ["", "Models read:"] + [f"  {source}" for source in sources]
    text = "\n".join(header + lines + [f"FAIL {failure}" for failure in failures] + footer + [""])
    with open(options.report, "w") as out:
        out.write(text)
    print(text, end="")
    if failures:
        print(f"PORT SHIFT FAILED: {len(failures)} of {len(options.corners)} corners could not be read")
        sys.exit(1)
    print(f"PORT SHIFT PASSED: {len(lines)} figures read at {len(options.corners)} corners, every bit in both models")


if __name__ == "__main__":
    main()
