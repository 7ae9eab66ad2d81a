#!/usr/bin/env python3
# Broken copy of a routed netlist: the first AO21 gets its A1 and B nets swapped
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

instance = re.compile(r"^ (AO21x\w+_ASAP7_75t_\w+) (\S+(?: )?) \((.*?)\);", re.M | re.S)
found = instance.search(text)
if not found:
    sys.exit(f"{source}: no AO21 instance to break")
cell, name, body = found.groups()

pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
if pins.get("A1") == pins.get("B"):
    sys.exit(f"{source}: {name} has A1 and B on one net, so a swap changes nothing")

# Rebuild the pin list with the two nets exchanged, every other pin as written.
swapped = re.sub(r"\.(A1|B)\(([^()]*)\)",
                 lambda pin: f".{pin[1]}({pins['B' if pin[1] == 'A1' else 'A1']})", body)
text = text[:found.start(3)] + swapped + text[found.end(3):]
open(target, "w").write(text)
print(f"{name.strip()} ({cell}): A1 now on {pins['B']}, B now on {pins['A1']}")
