#!/usr/bin/env python3
# usage: break_chain.py NETLIST_IN NETLIST_OUT INSTANCE; the flop's SI is tied to 0, as an unstitched one is
import re
import sys

source, target, instance = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()
start = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
if start is None:
    raise SystemExit(f"FAIL demo: instance {instance} not in {source}")
end = text.index(";", start.end())
statement = text[start.end():end]
scan = re.search(r"\.SI\(([^()]*)\)", statement)
if scan is None:
    raise SystemExit(f"FAIL demo: {instance} has no SI connection")
edited = statement[:scan.start()] + ".SI(1'b0)" + statement[scan.end():]
with open(target, "w") as handle:
    handle.write(text[:start.end()] + edited + text[end:])
print(f"{instance}: SI moved from {scan.group(1).strip()} to 1'b0")
