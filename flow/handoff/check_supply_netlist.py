import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: check_supply_netlist.py NETLIST.v LAYOUT.def")
netlist_path, def_path = sys.argv[1:]

with open(def_path) as handle:
    for line in handle:
        if line.startswith("COMPONENTS"):
            components = int(line.split()[1])
            break
    else:
        sys.exit("SUPPLY FAIL: %s has no COMPONENTS" % def_path)

text = open(netlist_path).read()
# Escaped names end at white space and may hold any other character, so
# they are set aside before the text is cut into statements.
names = []


def set_aside(match):
    names.append(match.group(0))
    return "@%d" % (len(names) - 1)


statements = re.sub(r"\\\S+", set_aside, text).split(";")

ports = set()
cells = 0
missing = []
for statement in statements:
    words = statement.split()
    if not words or words[0] in ("module", "endmodule", "input", "output", "wire", "assign"):
        continue
    if words[0] == "inout":
        ports.update(words[1:])
        continue
    cells += 1
    connections = "".join(words)
    lacking = [supply for supply in ("VDD", "VSS") if ".%s(%s)" % (supply, supply) not in connections]
    if lacking:
        name = words[1]
        if name.startswith("@"):
            name = names[int(name[1:])]
        missing.append((name, words[0], " and ".join(lacking)))

failures = 0
for supply in ("VDD", "VSS"):
    if supply not in ports:
        print("SUPPLY FAIL: no inout port %s" % supply)
        failures += 1
if cells != components:
    print("SUPPLY FAIL: %d cells against %d components in the DEF" % (cells, components))
    failures += 1
for name, master, lacking in missing[:10]:
    print("SUPPLY FAIL: %s (%s) has no %s connection" % (name, master, lacking))
failures += len(missing)

if failures:
    print("SUPPLY check FAIL: %d of %d cells lack a supply pin" % (len(missing), cells))
    sys.exit(1)
print("SUPPLY check pass: %d cells, each with VDD and VSS, as many as the DEF places" % cells)
