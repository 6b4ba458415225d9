#!/usr/bin/env python3
# usage: scan_mirror.py NETLIST SCAN_MAP OUTPUT REPORT
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^  (sky130_\w+) (\\\S+ |\S+) \(\n(.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)")
ANONYMOUS = re.compile(r"_[0-9]+_")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def net_text(net):
    net = net.strip()
    return net + " " if net.startswith("\\") else net


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def scan_twin(master):
    prefix, cell = master.split("__")
    return f"{prefix}__s{cell}"


class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.order = []
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            pins = {pin: net_text(net) for pin, net in PIN.findall(body)}
            self.instances[plain(name)] = {"master": master, "pins": pins}
            self.order.append(plain(name))
        self.added_wires = []

    def new_net(self, name):
        self.added_wires.append(name)
        return escaped(name)

    def write(self):
        head = self.text[: INSTANCE.search(self.text).start()]
        tail_start = max(m.end() for m in INSTANCE.finditer(self.text))
        tail = self.text[tail_start:]
        lines = [head]
        for wire in self.added_wires:
            lines.append(f"  wire {escaped(wire)};\n")
        for name in self.order:
            if name not in self.instances:
                continue
            inst = self.instances[name]
            pins = ",\n".join(f"    .{pin}({net})" for pin, net in inst["pins"].items())
            lines.append(f"  {inst['master']} {escaped(name)} (\n{pins}\n  );\n")
        lines.append(tail)
        return "".join(lines)


def read_map(path):
    masters, links, cells = {}, {}, {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "master":
                masters[fields[1]] = fields[2]
            elif fields[0] == "link":
                kind, name, inversions = fields[2], fields[3], int(fields[4])
                if inversions % 2:
                    sys.exit(f"scan mirror: the scan input of {fields[1]} is inverted")
                pin = fields[5] if len(fields) > 5 else None
                links[fields[1]] = (kind, name, pin)
            elif fields[0] == "cell":
                pins = {}
                for entry in fields[3:]:
                    pin, value = entry.split("=", 1)
                    pins[pin] = value.split(",")
                cells[fields[1]] = (fields[2], pins)
    return masters, links, cells


def main():
    netlist_path, map_path, output_path, report_path = sys.argv[1:5]
    netlist = Netlist(open(netlist_path).read())
    masters, links, cells = read_map(map_path)
    instances = netlist.instances
    report = []

    def output_net(name, pin):
        inst = instances[name]
        if pin not in inst["pins"] or not inst["pins"][pin]:
            inst["pins"][pin] = netlist.new_net(f"{name}.scan_{pin.lower()}")
        return inst["pins"][pin]

    # REGISTERS AND CLOCK GATES OF BOTH
    registers = {name for name, inst in instances.items() if "CLK" in inst["pins"]}
    for name in sorted(registers & set(masters)):
        instances[name]["master"] = masters[name]
    only_netlist = sorted(registers - set(masters))
    only_database = sorted(set(masters) - registers)
    for name in only_database:
        report.append(f"removed\t{name}\t{masters[name]}")

    # CHAINS
    # successor of each source: the register or port cell whose scan input it drives
    chain_next = {}
    for name, (kind, source, pin) in links.items():
        chain_next[(kind, source)] = ("register", name)
    for name, (master, pins) in cells.items():
        source = pins.get("A")
        if source and source[0] in ("register", "cell"):
            chain_next[(source[0], source[1])] = ("cell", name)

    def source_of(entry):
        kind, name = entry[0], entry[1]
        if kind == "register":
            return ("register", name)
        return ("cell", name)

    # a register that left the design hands its place in the chain to its successor
    for name in only_database:
        if name not in links:
            continue
        successor = chain_next.get(("register", name))
        if successor is None:
            sys.exit(f"scan mirror: removed register {name} has no successor in its chain")
        source = links.pop(name)
        if successor[0] == "register":
            links[successor[1]] = source
        else:
            master, pins = cells[successor[1]]
            pins["A"] = [source[0], source[1], "0", source[2] or "X"]
        chain_next[(source[0], source[1])] = successor

    # a new register joins the chain behind a register that shares its clock net
    clock_users = defaultdict(list)
    for name in registers & set(masters):
        if name in links:
            clock_users[instances[name]["pins"]["CLK"]].append(name)
    for name in only_netlist:
        inst = instances[name]
        if "GATE" in inst["pins"]:
            sys.exit(f"scan mirror: new clock gate {name} is not handled")
        neighbours = clock_users.get(inst["pins"]["CLK"], [])
        if not neighbours:
            sys.exit(f"scan mirror: new register {name} shares its clock net with no scan flop")
        neighbour = max(neighbours, key=lambda other: (len(common_prefix(other, name)), other))
        inst["master"] = scan_twin(inst["master"])
        successor = chain_next[("register", neighbour)]
        links[name] = ("register", neighbour, "Q")
        if successor[0] == "register":
            links[successor[1]] = ("register", name, "Q")
        else:
            cells[successor[1]][1]["A"] = ["register", name, "0", "Q"]
        chain_next[("register", neighbour)] = ("register", name)
        chain_next[("register", name)] = successor
        report.append(f"added\t{name}\t{inst['master']}\tbehind {neighbour}")

    # SCAN PORT CELLS
    # The tie cells that held scan_out low in the synthesized netlist give way to the port cells.
    for name, inst in list(instances.items()):
        if inst["master"].startswith("sky130_fd_sc_hd__conb") and \
                any(net.startswith("scan_out") for net in inst["pins"].values()):
            del instances[name]
    cell_nets = {}
    for name, (master, pins) in cells.items():
        instances[name] = {"master": master, "pins": {}}
        netlist.order.append(name)
        for pin, value in pins.items():
            if value[0] == "net":
                cell_nets[name] = netlist.new_net(f"{name}.out")
    for name, (master, pins) in cells.items():
        for pin, value in pins.items():
            kind = value[0]
            if kind == "port":
                net = value[1]
            elif kind == "net":
                net = cell_nets[name]
            elif kind == "cell":
                net = cell_nets[value[1]]
            else:
                net = output_net(value[1], value[3])
            instances[name]["pins"][pin] = net

    # SCAN INPUTS AND ENABLES
    for name, (kind, source, pin) in links.items():
        inst = instances[name]
        if kind == "register":
            net = output_net(source, pin or "Q")
        elif kind == "cell":
            net = cell_nets[source]
        else:
            net = source
        inst["pins"]["SCD"] = net
        inst["pins"]["SCE"] = "scan_en"

    # Gate names of two syntheses do not match, and a gate of the database that pairs by name
    # with an unrelated one of the netlist would be rebuilt, so the netlist's own gates are renamed.
    # The new name stays in the gate's unit (u_ahb_front._094_ becomes u_ahb_front.eco__094_).
    for name in list(netlist.order):
        unit, dot, leaf = name.rpartition(".")
        if name in instances and ANONYMOUS.fullmatch(leaf):
            new_name = f"{unit}{dot}eco_{leaf}"
            instances[new_name] = instances.pop(name)
            netlist.order.append(new_name)

    open(output_path, "w").write(netlist.write())
    with open(report_path, "w") as out:
        for line in report:
            out.write(line + "\n")
    print(f"scan mirror: {len(registers & set(masters))} registers kept, "
          f"{len(only_netlist)} added, {len(only_database)} removed, {len(links)} scan links")


def common_prefix(left, right):
    size = 0
    while size < min(len(left), len(right)) and left[size] == right[size]:
        size += 1
    return left[:size]


if __name__ == "__main__":
    main()
