#!/usr/bin/env python3
# Netlist outputs turned into wires

import re
import sys

source, target, *ports = sys.argv[1:]
with open(source) as netlist:
    text = netlist.read()

# Take the ports out of the module header
header = re.search(r"module\s+\w+\s*\((.*?)\)\s*;", text, re.S)
if not header:
    sys.exit(f"drop_outputs: no module header in {source}")
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"drop_outputs: {', '.join(missing)} not in the header of {source}")
kept = ",\n    ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]

# Declare them as wires
for port in ports:
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;",
                          rf"\1wire\2 {port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"drop_outputs: no output declaration of {port} in {source}")

with open(target, "w") as netlist:
    netlist.write(text)
print(f"drop_outputs: {' '.join(ports)} are wires in {target}")
