"""Compares the kit's LVT, RVT and SLVT LEF abstracts of each standard cell, with the flavour in names and implant
layers taken out, and fails if any cell differs in anything else (size, pins, obstructions), since the repair by
threshold-voltage swaps on the routed database (flow/eco_vt.tcl) relies on the variants' abstracts being the same.

Usage: python3 flow/trials/lef_vt_compare.py LVT.lef RVT.lef SLVT.lef
"""
import re
import sys


def macros(path):
    text = open(path).read()
    found = {}
    for match in re.finditer(r"MACRO (\S+)\n(.*?)END \1\b", text, re.S):
        name = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", match.group(1))
        body = re.sub(r"_ASAP7_75t_(L|R|SL)\b", "", match.group(2))
        body = re.sub(r"LAYER (LVT|RVT|SLVT)(N|P)\b", r"LAYER VT\2", body)
        found[name] = body
    return found


if len(sys.argv) != 4:
    sys.exit("usage: lef_vt_compare.py LVT.lef RVT.lef SLVT.lef")
views = [macros(path) for path in sys.argv[1:]]
if not all(views):
    sys.exit("lef_vt_compare: FAIL a file holds no MACRO")
names = set(views[0])
different = sorted(name for name in names if any(view.get(name) != views[0][name] for view in views[1:]))
missing = sorted(name for view in views[1:] for name in names.symmetric_difference(view))
print(f"lef_vt_compare: {len(names)} cells, {len(different)} differ, {len(missing)} without all three flavours")
for name in different[:20] + missing[:20]:
    print(f"  {name}")
print(f"lef_vt_compare: {'PASS' if not different and not missing else 'FAIL'}")
sys.exit(1 if different or missing else 0)
