import argparse
import os
import re
import sys
import traceback

from openroad import Design, Tech


def finish(passed, text):
    print(f"check_vt_share: {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


# a crash or a bad argument still ends in one FAIL line
def crashed(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    print(f"check_vt_share: FAIL crashed, {kind.__name__}: {value}")
    sys.exit(1)


sys.excepthook = crashed

parser = argparse.ArgumentParser(prog="check_vt_share")
parser.add_argument("database")
parser.add_argument("--max-slvt", type=float, required=True, help="highest SLVT share of cells in percent")
parser.error = lambda message: finish(False, message)
arguments = parser.parse_args()

if not os.path.isfile(arguments.database):
    finish(False, f"no database {arguments.database}")
tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
if block is None:
    finish(False, f"no block in {arguments.database}")

# count standard cells by the flavour suffix of their master
physical = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
counts = {"LVT": 0, "RVT": 0, "SLVT": 0}
flavours = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
unknown = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or master.getType() in physical or name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    found = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
    if found is None:
        unknown.append(name)
        continue
    counts[flavours[found.group(1)]] += 1

total = sum(counts.values())
if unknown:
    finish(False, f"{len(unknown)} cells of no known flavour, first {unknown[0]}")
if total == 0:
    finish(False, "no standard cells")

shares = {flavour: 100 * count / total for flavour, count in counts.items()}
summary = ", ".join(f"{flavour} {counts[flavour]} ({shares[flavour]:.2f}%)" for flavour in ("LVT", "RVT", "SLVT"))
finish(shares["SLVT"] <= arguments.max_slvt, f"{summary} of {total} cells, SLVT limit {arguments.max_slvt}%")
