import re
import sys
from collections import defaultdict

# Usage: cones.py BASE_NETLIST NEW_NETLIST OUT_TCL LEF...
# BASE_NETLIST is the routed netlist of the base layout, NEW_NETLIST the
# synthesis of the patched RTL. The output lists, for the layout script, the
# cells to add and the register inputs to move.

base_path, new_path, out_path = sys.argv[1:4]
lef_paths = sys.argv[4:]

CHANGED_REGISTERS = [
    # the timer's request joins the FLUSH request on its way into the flush flags
    r"u_block\.u_front\.flush_pending\[\d\]\$.*",
    # refused writes and read data of the new register
    r"u_regs\.apb_pslverr\$.*",
    r"u_regs\.apb_prdata\[[0-7]\]\$.*",
]
SYMMETRIC = re.compile(r"^(N?AND|N?OR|XN?OR)\d$")
GENERATED = re.compile(r"^_\d+_$")


# PIN DIRECTIONS
outputs = defaultdict(set)
for path in lef_paths:
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
            outputs[macro].add(pin)


# NETLISTS
def db_name(name):
    name = name.strip()
    if name.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", name[1:])
    return name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "wire", "inout"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            if net.strip():
                connections[pin] = db_name(net)
        cells[db_name(name)] = (master, connections)
    ports = set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for port in names.split(","):
            port = db_name(port)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                ports.update(f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(port)
    return cells, ports


def function(master):
    stem = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"x(p?\d+)(p\d+)?f?$", "", stem)


def is_buffer(master):
    return function(master) in ("BUF", "HB1", "HB2", "HB3", "HB4")


base, base_ports = read_netlist(base_path)
new, new_ports = read_netlist(new_path)
if base_ports != new_ports:
    sys.exit("the patched design's ports differ from the base layout's")


# DRIVERS
def drivers(cells):
    found = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in outputs[master]:
                found[net] = (name, pin)
    return found


base_driver = drivers(base)
new_driver = drivers(new)


# A base net seen through the buffers, hold and delay cells that repair put in front of it.
def source(net):
    while net in base_driver:
        name, _ = base_driver[net]
        master, pins = base[name]
        if not is_buffer(master):
            break
        net = pins["A"]
    return net


def inputs_key(master, pins, mapped):
    kind = function(master)
    ins = [(pin, mapped(net)) for pin, net in pins.items() if pin not in outputs[master]]
    if None in (net for _, net in ins):
        return None
    if SYMMETRIC.match(kind):
        return (kind, tuple(sorted(net for _, net in ins)))
    return (kind, tuple(sorted(ins)))


# MATCHING
# Nets of the new netlist that the base layout already carries: ports,
# outputs of cells of the same name (registers, macros and hand-placed cells),
# then, gate by gate, outputs of a base gate of the same function on the same
# inputs.
match = {port: port for port in new_ports}
for name, (master, pins) in new.items():
    if GENERATED.match(name) or name not in base:
        continue
    base_master, base_pins = base[name]
    twins = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}
    if function(base_master) not in (function(master), twins.get(function(master))):
        sys.exit(f"{name} is {master} in the new netlist and {base_master} in the base layout")
    for pin in outputs[master]:
        if pin in pins and pin in base_pins:
            match[pins[pin]] = base_pins[pin]

gates = {}
for name, (master, pins) in base.items():
    outs = [pin for pin in pins if pin in outputs[master]]
    if len(outs) != 1 or not GENERATED.match(name) and name in new or is_buffer(master):
        continue
    key = inputs_key(master, pins, source)
    if key is not None:
        gates.setdefault(key, pins[outs[0]])

combinational = [name for name, (master, pins) in new.items()
                 if (GENERATED.match(name) or name not in base) and len([pin for pin in pins if pin in outputs[master]]) == 1
                 and "CLK" not in pins]
changed = True
while changed:
    changed = False
    for name in combinational:
        master, pins = new[name]
        out = next(pins[pin] for pin in pins if pin in outputs[master])
        if out in match:
            continue
        key = inputs_key(master, pins, lambda net: source(match[net]) if net in match else None)
        if key in gates:
            match[out] = gates[key]
            changed = True


# REGISTERS TO FEED
registers = [name for name, (master, pins) in new.items() if "CLK" in pins and "D" in pins]
added = [name for name in registers if name not in base]
moved = [name for name in registers if name in base and any(re.fullmatch(p, name.replace("\\", "")) for p in CHANGED_REGISTERS)]
for pattern in CHANGED_REGISTERS:
    if not any(re.fullmatch(pattern, name.replace("\\", "")) for name in moved):
        sys.exit(f"no register matches {pattern}")
unmatched = [name for name in registers if name in base and name not in moved
             and source(match.get(new[name][1]["D"], "")) != source(base[name][1]["D"])]


# CONES
copied = {}
def cone(net):
    waiting = [net]
    while waiting:
        net = waiting.pop()
        if net in match:
            continue
        if net not in new_driver:
            sys.exit(f"net {net} of the new netlist has no driver")
        name, _ = new_driver[net]
        if name in copied:
            continue
        master, pins = new[name]
        if "CLK" in pins:
            if name not in added:
                sys.exit(f"the cone reaches register {name} through an unmatched net")
            continue
        copied[name] = master
        waiting.extend(net for pin, net in pins.items() if pin not in outputs[master])


for name in added + moved:
    cone(new[name][1]["D"])


# CLOCK LEAVES
# A new register may join any leaf of the base layout's tree that clocks
# registers from its own clock net, ungated. The east branch's leaves are
# left out, since that branch runs ahead of the core tree.
EAST_BRANCH = re.compile(r"^u_wreng\.u_(rq|cpl)\.")
leaves = {}
for name in added:
    clock = new[name][1]["CLK"]
    if clock in leaves:
        continue
    peers = [peer for peer in registers if peer in base and new[peer][1]["CLK"] == clock and not EAST_BRANCH.match(peer)]
    leaves[clock] = sorted({base[peer][1]["CLK"] for peer in peers})
    if not leaves[clock]:
        sys.exit(f"no base register shares the clock of {name}")


# OUTPUT
def tcl_net(net):
    return "base " + match[net] if net in match else "new eco_" + net.strip("_")


with open(out_path, "w") as out:
    out.write("# Written by eco/cones.py from the base layout's netlist and the patched RTL's synthesis.\n")
    out.write("set eco_gates {\n")
    for number, name in enumerate(sorted(copied)):
        master, pins = new[name]
        links = " ".join(f"{pin} {{{tcl_net(net)}}}" for pin, net in sorted(pins.items()))
        out.write(f"    {{eco_{name.strip('_')} {master} {{{links}}}}}\n")
    out.write("}\n")
    out.write("set eco_registers {\n")
    for name in sorted(added):
        master, pins = new[name]
        links = " ".join(f"{pin} {{{tcl_net(net)}}}" for pin, net in sorted(pins.items()) if pin != "CLK")
        out.write(f"    {{{{{name}}} {master} {{{links}}} {pins['CLK']}}}\n")
    out.write("}\n")
    out.write("set eco_leaves {\n")
    for clock, nets in sorted(leaves.items()):
        out.write(f"    {clock} {{{' '.join(nets)}}}\n")
    out.write("}\n")
    out.write("set eco_inputs {\n")
    for name in sorted(moved):
        out.write(f"    {{{{{name}}} D {{{tcl_net(new[name][1]['D'])}}}}}\n")
    out.write("}\n")

print(f"CONES {len(added)} new registers, {len(moved)} changed registers, {len(copied)} gates to copy, "
      f"{sum(1 for net in match if net not in new_ports)} nets matched")
print(f"CONES {len(unmatched)} other registers whose input has no structural match (left as they are) {unmatched[:5]}")
