#!/usr/bin/env python3
import re
import sys

# ties one pin of one instance to a constant or a net in a copy of a netlist
source, target, instance, pin, value = sys.argv[1:6]
with open(source) as handle:
    text = handle.read()

written = re.escape(instance) if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance) else re.escape("\\" + instance) + r"\s"
header = re.compile(r"(?m)^\s*[A-Za-z_]\w*\s+" + written + r"\s*\(")
found = list(header.finditer(text))
if len(found) != 1:
    sys.exit(f"{source}: {len(found)} instances named {instance}")
start = found[0].end()
end = text.index(");", start)
body, count = re.subn(r"\." + re.escape(pin) + r"\([^()]*\)", lambda match: f".{pin}({value})", text[start:end])
if count != 1:
    sys.exit(f"{source}: {instance} has {count} pins named {pin}")
with open(target, "w") as handle:
    handle.write(text[:start] + body + text[end:])
print(f"{instance}.{pin} tied to {value} in {target}")
