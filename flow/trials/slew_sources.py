"""Sorts the pins of a max-slew listing (report_check_types -max_slew -violators) by the source of their net: a tie
cell, an input port or a logic cell, traced back through buffers and inverters, each pin once. Prints the counts, and the counts of
output ports and inner pins within 10% of the limit. Fails on a listing with no max-slew table or with a pin that the
database does not hold.

Usage: openroad -python -exit flow/trials/slew_sources.py DATABASE.odb LISTING.rpt
"""
import collections
import sys

import odb

if len(sys.argv) != 3:
    sys.exit("usage: slew_sources.py DATABASE.odb LISTING.rpt")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()


def source(net, depth=0):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            master = iterm.getInst().getMaster().getName()
            if master.startswith("TIE"):
                return "tie cell"
            if master.startswith(("BUF", "INV")) and depth < 50:
                for pin in iterm.getInst().getITerms():
                    if pin.isInputSignal() and pin.getNet() is not None:
                        return source(pin.getNet(), depth + 1)
            return "logic cell"
    return "input port"


def find_inst(name):
    inst = block.findInst(name)
    return inst if inst is not None else block.findInst(name.replace("[", "\\[").replace("]", "\\]"))


sources = collections.Counter()
pins = collections.Counter()
seen = set()
section = None
tables = 0
for line in open(sys.argv[2]):
    if line.startswith("max "):
        section = line.strip()
        tables += section == "max slew"
        continue
    fields = line.split()
    if section != "max slew" or not fields or fields[-1] != "(VIOLATED)":
        continue
    name, limit, slew = fields[0], float(fields[1]), float(fields[2])
    # a listing may repeat a pin, as sign-off's does with its worst pin above the full table
    if name in seen:
        continue
    seen.add(name)
    if "/" in name:
        instance, pin = name.rsplit("/", 1)
        inst = find_inst(instance)
        iterm = inst.findITerm(pin) if inst is not None else None
        net = iterm.getNet() if iterm is not None else None
        kind = "inner pin"
    else:
        bterm = block.findBTerm(name)
        net = bterm.getNet() if bterm is not None else None
        kind = "port"
    if net is None:
        sys.exit(f"slew_sources: FAIL no net for {name}")
    sources[source(net)] += 1
    pins[kind] += 1
    if slew < 1.1 * limit:
        pins[kind + " within 10%"] += 1
if tables == 0:
    sys.exit("slew_sources: FAIL no max slew table in the listing")
print("slew_sources: by source " + ", ".join(f"{k} {v}" for k, v in sorted(sources.items())))
print("slew_sources: by pin " + ", ".join(f"{k} {v}" for k, v in sorted(pins.items())))
