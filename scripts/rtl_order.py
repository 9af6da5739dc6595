#!/usr/bin/env python3
# Dependency order of rtl/*.sv from package imports and module instances
import glob
import json
import os
import re

files = sorted(glob.glob("rtl/*.sv"))
names = {os.path.basename(f)[:-3]: f for f in files}
deps = {}
for name, f in names.items():
    text = re.sub(r"//.*", "", open(f).read())
    used = set()
    for other in names:
        if other == name:
            continue
        if re.search(r"\b" + other + r"\s*::", text) or re.search(r"\bimport\s+" + other + r"\b", text):
            used.add(other)
        elif re.search(r"^\s*" + other + r"\s*(#\s*\(|\w+\s*\()", text, re.M):
            used.add(other)
    deps[name] = used

order = []


def visit(n, stack=()):
    if n in order:
        return
    for d in sorted(deps[n]):
        if d not in stack:
            visit(d, stack + (n,))
    order.append(n)


visit("trx_pkg")
for n in sorted(names, key=lambda n: (not n.endswith("_pkg"), n)):
    visit(n)
print(json.dumps([names[n] for n in order]))
